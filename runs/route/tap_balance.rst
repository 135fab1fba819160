Tap balance on the routed wires
==============================

The specification aims the core clock at a spread of at most 50 ps over the balanced leaves at SS (section Clocking
and resets). The routed trial of the tap trees (commit 50d635a, run record "Routed trial of the tap trees") read
68.6 ps there, against 46.3 ps on the tree stage's estimate. This record reads where the estimate and the route part,
tries a clock wire estimate fitted to the route, and then balances the taps on the routed wires in the ECO stage
(``flow/tap_balance.tcl``).

Every figure below is from probes outside the repository at 1 to 3 threads, on the trial's databases: its tree
database (``4_cts.odb``) on placement estimates, its first detailed route before the ECO (``5_3_fillcell.odb``) with
the ECO's own extraction of it (``5_4_eco_before.spef``), and its final database with ``6_final.spef``. Arrivals are
rising-edge register clock arrivals of core_clk at SS.

Where the estimate and the route part
-------------------------------------

Each tap is fed from its column's node on the trunk, then through the BUFx12 delay buffers that the tree stage put
ahead of its root (the chain), then through the tap's own tree. By column, the routed arrival against the tree
stage's estimate (clock wires on M5), at the column's feed, at the tap roots and at the taps' mean register arrival:

.. list-table::
   :header-rows: 1

   * - Column
     - Taps
     - Feed, estimate and routed (ps)
     - Roots, routed less estimate (ps)
     - Register means, routed less estimate (ps)
   * - hub, x 216 to 224 um
     - 8
     - 131.9, 110.9 (-21.0)
     - -29.8 to -27.8
     - -42.5 to -30.3
   * - x 302 to 305 um
     - 5
     - 190.9, 161.9 (-29.0)
     - -32.6 to -29.9
     - -38.1 to -31.9
   * - x 115 to 118 um
     - 5
     - 208.9, 171.8 (-37.1)
     - -39.4 to -31.6
     - -45.4 to -30.3
   * - east, x 378 to 385 um
     - 5
     - 240.6, 204.4 (-36.2)
     - -45.6 to -42.6
     - -54.1 to -46.7
   * - west, x 18 to 36 um
     - 13
     - 273.0, 230.3 (-42.7)
     - -47.0 to -42.6
     - -57.7 to -48.7

The route is faster than the estimate everywhere, and more so the longer the trunk to the column: the estimate's
error grows with the trunk's length. The taps near the hub carry 7 to 9 chain buffers, the west column's 1 to 3,
so the hub's taps, padded up to the west column on the estimate, ended late once routed.

Attempt: a clock wire estimate fitted to the route
--------------------------------------------------

The trial's tree database was timed again with the clock wires at other resistances and capacitances a micrometre
(``set_wire_rc -clock``), against its final database's extraction. The figure that matters is how far apart the
taps' errors lie, since a common error only moves the mean:

.. list-table::
   :header-rows: 1

   * - Clock wire estimate (kohm/um, fF/um)
     - Feed error (ps)
     - Spread of the taps' mean errors (ps)
   * - M5 as in the flow (0.0193, 0.1716)
     - -42.7 to -21.0
     - 27.4
   * - M6 (0.0119, 0.1761)
     - -14.8 to -10.4
     - 27.8
   * - M7 (0.0125, 0.1470)
     - -5.8 to +1.8
     - 26.5
   * - 0.0150, 0.130
     - -4.8 to +2.6
     - 24.5
   * - 0.0193, 0.110
     - -5.0 to +0.9
     - 21.7
   * - 0.0193, 0.120
     - -9.8 to -5.4
     - 21.7

A capacitance of about 0.11 fF/um on M5's resistance brings every column's feed within 6 ps of the route, but the
taps still part by 21.7 ps: the rest lies below the feed. With that estimate the hub and east taps' chains read
within 3 ps of the route, the 115 um column's chains read 10 to 13 ps fast (their chain nets routed longer than
their Steiner trees), and the 302 um column's small taps read 3 to 7 ps fast below the root. Timing the final
database, whose cells stand where the tree stage left them, on the same estimates gave the same errors, so
legalization is not the cause. No estimate of one resistance and capacitance removes an error that follows each
chain's own route, and this attempt was not taken into the flow.

Attempt: balance on the routed wires
------------------------------------

``flow/tap_balance.tcl`` runs in the ECO stage, on the extracted parasitics of the first route, ahead of the port
registers' pads and the repairs. For each tap it reads the balanced registers (the walk of ``make
signoff-clock-tree``'s balanced leaves) and each chain buffer's own delay, then tries target means in steps of
0.5 ps and takes out, from each tap's chain, the count of buffers that lands its mean nearest the target; the target
whose registers span the narrowest window wins. Buffers only come out, so the mean can only fall. A chain buffer
whose output also feeds another load stays, with the buffers above it.

A probe ran it alone on the trial's first route, in the ECO's own order (its constraints, the extraction, the
incremental global route, the edit, legalization of what changed, the route of the changed nets), then extracted
the written database and ran the clock insertion check's SS session on it:

.. list-table::
   :header-rows: 1

   * - Balanced core_clk leaves at SS
     - Mean (ps)
     - Earliest, latest (ps)
     - Spread (ps)
   * - first route of 50d635a, before
     - 411.5
     - 385.6, 453.5
     - 68.0
   * - the step's own prediction from the buffers' delays
     - 405.6
     - 385.6, 430.9
     - 45.3
   * - after the edit, routed and extracted
     - 405.7
     - 385.6, 431.4
     - 45.8

Thirteen buffers came out, one from each of 13 of the 36 taps' chains (6 at the hub, 3 in the 115 um column and 4
in the 302 um column), 13 nets were routed again with no violation (3,993 s on 3 threads beside another build). The prediction held within
0.5 ps. The write-copy pads then stand 40.0 ps after the balanced mean, and the port registers are not judged
here, since the ECO pads them after this step.

The cost is in hold: the taps that lost a buffer launch earlier into their neighbours, and the scan order that the
tree stage chose on its estimate no longer holds for their chains. On the flow's extraction at FF, the worst hold
stayed at -50.89 ps and the total went from -561.7 ps to -1,379.6 ps; setup at SS went from +0.89 ps to -15.56 ps,
before the ECO's repairs. Two more probes ran the ECO's hold repair alone (``repair_timing -hold`` at its margin of
12 ps, the hold cells freed as in the ECO) on the same first route with its extraction, once as it stood and once
after the step: it added 859 hold cells without the step and 930 with it, 71 more, and both ended at +12.00 ps at
FF on their estimates. The trial's tree stage had no scan order; with it, the cost may differ.

In a whole ECO on the first release 1.2 build
---------------------------------------------

The first release 1.2 build from a clean clone (commit 1cb8262, run record "Release 1.2, first build from a clean
clone") ran without this step. Its flow folder up to the first detailed route was copied into a work tree of commit
892b513, which holds the step, and ``make eco`` and ``make final`` ran there on 4 threads (128 minutes for the ECO
and its last round, beside the build's own checks), then ``make signoff-clock-tree``, ``make hold-endpoints``,
``make cell-classes`` and ``signoff run signoff/lumut_fh.toml --only parasitics,slack,clocks,electrical,power -j 8``
(own ``--out``; the lock does not apply outside a clean clone). The build's own final database is the baseline:

.. list-table::
   :header-rows: 1

   * - Figure
     - Build 1cb8262
     - With the tap balance
   * - Chain buffers taken out
     - 
     - 60 of 175, from all 36 taps
   * - Core clock, balanced leaves at SS: mean, spread (ps)
     - 411.7, 68.6
     - 378.3, 46.8
   * - Sign-off command: mean register arrival at SS, clock skew, port-register skew (ps)
     - 413.9, 117.5, 36.7
     - 380.1, 109.8, 26.6
   * - Hold cells: in all; scan inputs, macro pins, register D pins, other
     - 2,665; 821, 859, 755, 230
     - 2,604; 817, 751, 806, 230
   * - Placed cells
     - 56,300
     - 56,173
   * - Power at SS: total, clock network (mW)
     - 157.6, 10.4
     - 157.2, 10.0
   * - Sign-off command: setup at SS, hold at FF, func (ps)
     - +11.1, +10.0
     - +6.87, +10.6
   * - Sign-off command: slack, clocks, electrical, power
     - passed
     - passed

The spread met the aim, and the mean fell by 33 ps but stays over 350 ps. Setup fell to +6.87 ps at SS, under
release 1.1's +7.66 ps, at the output ``evt_data[34]`` from the event queue's ``read_pointer[0]``. The cause is in
the ECO stage, not in the tree: the port budgets count from the mean register arrival, which the SDC reads off the
timing when it is sourced (``at_mean_arrival``), and the ECO had sourced it before the balance. Its repairs
therefore worked on budgets 33 ps later than sign-off's, and its last round, which sources the constraints afresh,
read -21.70 ps of setup at SS before its own mend with the scan pins free. The ECO now reads the constraints again
after the balance and repairs setup with an 8 ps margin (commit 670ad99), so that setup at SS stays at or above
+7.66 ps.

A second run of ``make eco`` and ``make final`` with that change (commit 670ad99), on 12 threads on the same
first route, was followed by the same checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Build 1cb8262
     - First run
     - Second run
   * - Core clock, balanced leaves at SS: mean, spread (ps); fabric clock spread (ps)
     - 411.7, 68.6; 40.5
     - 378.3, 46.8; 40.5
     - 378.3, 46.8; 39.9
   * - Hold cells: in all; scan inputs, macro pins, register D pins, other
     - 2,665; 821, 859, 755, 230
     - 2,604; 817, 751, 806, 230
     - 2,605; 817, 751, 805, 232
   * - Placed cells
     - 56,300
     - 56,173
     - 56,174
   * - Power at SS: total, clock network (mW)
     - 157.6, 10.4
     - 157.2, 10.0
     - 157.2, 10.0
   * - Sign-off command: setup at SS, hold at FF, func (ps); port-register skew at SS (ps)
     - +11.1, +10.0; 36.7
     - +6.87, +10.6; 26.6
     - +14.98, +10.6; 26.7
   * - Sign-off command: parasitics, slack, clocks, electrical, power
     - passed
     - passed
     - passed

With the constraints read again, the ECO's repairs saw the budgets that sign-off sees: its extracted setup at SS
was +14.98 ps before its last round, as sign-off read it after. The ECO took 50 minutes and its last round 14 beside
a CI run. ``make signoff-clock-tree`` still fails, on the mean alone (378.3 ps over 350 ps).


Not run
-------

No build from a clean clone has run with the step, and the whole of ``make signoff`` (the bench, gate-level runs,
DRC, LVS and the other own checks) has not run on its results.
