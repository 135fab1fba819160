Release 1.2: sign-off from a clean clone
========================================

Run
---

``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of commit 7405a80, with an empty
``build/``, started at 08:44 UTC on 27 December 2026 and ended at 12:16 UTC (212 minutes). The clone lay beside the
project's own checkout, and ``signoff run signoff/lumut_fh.toml --only lock`` (own ``--out``) gave ``PASS lock 3 of
3 items passed`` in it before the build started. This one command ran the flow from synthesis to GDS, the ECO stage
with the tap balance and its last round, the hand-off views and their checks, ``signoff run signoff/lumut_fh.toml``
on every check group in both modes, and the project's own checks of the routed block. No stage was restarted or
taken from another folder. It is the run that release 1.2 names. ``runs/signoff.csv``, ``runs/signoff/margins.txt``,
``runs/signoff/exit_evidence.txt``, the routed picture ``runs/signoff/release_1_2_routed.png`` (``make
routed-picture`` in the clone) and ``doc/integration_figures.rst`` come from this build.

Commit 7405a80 differs from the first release 1.2 build's commit (1cb8262, run record "Release 1.2, first build from
a clean clone") in the ECO stage only: the tap balance on the routed wires (``flow/tap_balance.tcl``), the
constraints read again after it, and setup repair with an 8 ps margin (run record "Tap balance on the routed
wires"). Every stage up to the first detailed route wrote the same database as that build (the checksums of
``4_1_cts.odb``, ``5_1_grt.odb`` and ``5_3_fillcell.odb`` are equal), and the final database has the same checksum
as the second run of the tap balance record, which ran ``make eco`` and ``make final`` at 670ad99 on 12 threads on a
copy of that build's first route.

Stage by stage
--------------

Stage times from the step logs (``scripts/stage_times.py``) and figures from them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures from the stage logs
   * - Synthesis, floorplan
     - 66, 46
     -
   * - Global placement, placement
     - 762, 153
     -
   * - Clock tree
     - 1,268
     - 36 taps, tap means 467.6 to 492.3 ps at SS before the chains; 1,613 hold buffers (265 on scan paths); the
       same figures as the first release 1.2 build
   * - Global route
     - 1,211
     - no overflow, 1,295,442 um; setup -21.62 ps at SS, hold -9.84 ps at FF on its own parasitics
   * - First detailed route
     - 3,043
     - 0 violations
   * - ECO
     - 2,375
     - 60 of the 175 tap chain buffers taken out; 5 port-register pads, 2 setup pads; 895 hold buffers; 1,847 nets
       routed, 0 route violations; setup +14.98 ps at SS and hold +3.73 ps at FF extracted
   * - ECO, last round
     - 1,363
     - 91 hold endpoints under 9 ps at FF in its own view; 97 delay cells, 2,605 hold cells in all; 187 nets routed
       in 1,211 s on 12 threads, 0 route violations (see *The last round's view* below)
   * - Final
     - 419
     -
   * - Flow in all
     - 10,706
     - the checks then took 1,938 s side by side

Sign-off run
------------

``signoff run signoff/lumut_fh.toml --record -j 8`` (signoff 1.6d) within that ``make signoff`` ended::

  PASS  lock         3 of 3 items passed, 0 s
  ...
  PASS  slack        45 of 45 items passed, 285 s
  PASS  clocks       16 of 16 items passed, 682 s
  PASS  gatesim      24 of 24 items passed, 1086 s
  PASS  mutants      2 of 2 items passed, 1398 s
  PASS  drc          3 of 3 items passed, 1925 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lumut_fh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check group that release 1.1 passed passed here, with the same notes (SRAM paths estimated from typical views,
one set of RC rules, RTL compared with ``scan_en`` and ``test_mode`` at 0 and 3 of 35,622 compare points on random
cycles, no LVS deck, 296 of 1,480 DRC windows with 58,498 markers in 15 unjudged rules, mutant survivors 31 and
109).

The release bars
~~~~~~~~~~~~~~~~

After the build, ``signoff run signoff/lumut_fh.toml --release -j 3`` (own ``--out``) ran in the same clone on the
same files, with the ``runs/signoff.csv`` that the build had just recorded, beside other runs. With ``--release``
nothing may be open. It took 75 minutes and ended::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS lumut_fh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

``make signoff`` ended "sign-off checks: 10 passed, 2 failed"::

  check                    threads  start s   wall s  result
  signoff-run                    8        0     1936  passed
  signoff-handoff                3        0     1772  passed
  signoff-coupling               1        0      936  FAILED
  test-xcheck                    1      936        6  passed
  signoff-scan                   1      942       82  passed
  signoff-final                  1     1024        8  passed
  signoff-floorplan              1     1032       14  passed
  signoff-reserved               1     1046       28  passed
  signoff-gate-enables           1     1074       80  passed
  signoff-clock-tree             1     1154      156  FAILED
  signoff-evidence               1     1936        2  passed
  signoff-margins                1     1936        2  passed

  CLOCK TREE FAIL: core_clk mean 378.3 ps at SS over 350 ps

The clock check failed on the core clock's mean alone: the balanced leaves at SS read 378.3 ps mean and 46.8 ps
spread (349.7 to 396.6 ps over 9,241 pins), the fabric clock 39.9 ps, both spreads inside the aim of 50 ps.

The 16 chains flushed on the final netlist with 655 or 656 flops in each core chain and 132 in the fabric chain, no
signal shape lay on M7, no path ran from any of the 233 input ports to the 708 clock-gate enables, SLVT was 11.3% of
the cells and utilization 50.2%, the four-state check failed as it must on the RTL without the event queue's reset,
and every hand-off view and damaged copy was judged as it must be.

Review case R13
~~~~~~~~~~~~~~~

Review case R13 (``signoff-coupling``) failed::

  R13 FAIL: negative slack with the reserved-track wires in wires_hold (-3.67 ps), wires_hold_clock (-5.54 ps)
  Worst slack (ps)                          without wires  with wires  change
  setup at SS, x2                                    13.03        8.63   -4.40
  setup at SS, x2, clock nets x0                     13.03       11.38   -1.64
  hold at FF, x0                                     -3.20       -3.67   -0.47

The check's own timing without the wires read hold at FF as -3.20 ps and setup at SS as +13.03 ps on the same
database and parasitics on which the sign-off command read +10.6 ps and +14.98 ps. The case's script
(``flow/handoff/coupling_timing.tcl``) reads the SDC before the SPEF. The SDC's ``at_mean_arrival`` picks the
register nearest the mean clock arrival on the timing of that moment, without wires, and the port budgets count from
that register. A probe on this final database (outside the repository, 2 threads) sourced the flow's constraints
both ways:

.. list-table::
   :header-rows: 1

   * - Constraints read
     - core_clk reference register
     - Setup at SS, hold at FF (ps)
     - Hold endpoints under 9 ps at FF
   * - before the SPEF (mean without wires 275.1 ps at SS)
     - ``u_book.modify[99]``
     - -8.67, -1.83
     - 4
   * - after the SPEF (mean 380.1 ps at SS)
     - ``u_parser.u_framer.g_assembly[35].value[4]``
     - +14.98, +10.17
     - 0

The tap balance took chain buffers out on the routed wires, so that without wires the taps no longer stand in the
order they stand routed, and the register nearest the mean without wires is no longer near the routed mean. In
release 1.1 and the first release 1.2 build the case's figures without the wires came within 0.4 ps of the sign-off
command's (setup and hold +7.59 ps and +7.17 ps against +7.66 ps and +7.22 ps, and +11.42 ps and +9.73 ps against
+11.1 ps and +10.0 ps). The case's figure is therefore a fault of the check, not of the block; the case at 7405a80
stands failed in this record. Commit 64dc7aa, after the release, reads the SDC again once the SPEF is in. ``make
reserved-coupling-check`` of that commit, in a work tree whose ``build/flow`` was this build's own flow folder (the
flow's stage inputs are unchanged by it, and no stage ran again), on 2 threads, then gave::

  R13 PASS: no negative slack with the reserved-track wires
  Worst slack (ps)                          without wires  with wires  change
  setup at SS, x2                                    13.03        8.63   -4.40
  setup at SS, x2, clock nets x0                     13.03        7.57   -5.46
  hold at FF, x0                                     10.59       10.59    0.00
  hold at FF, x0, clock nets x2                      10.59        8.05   -2.54

Hold without the wires now equals the sign-off command's +10.59 ps. Setup without them reads 13.03 ps against the
command's 14.98 ps; in the earlier builds the two were 0.07 to 0.32 ps apart, and the cause of the 2 ps here was not
read.

The last round's view
~~~~~~~~~~~~~~~~~~~~~

The ECO's last round (``flow/eco_mend.tcl``) reads the constraints the same way, before the SPEF, and so counted the
port budgets from ``u_book.modify[99]``: it read setup -8.67 ps at SS and hold -1.83 ps at FF after its route, where
sign-off read +14.98 ps and +10.6 ps, and 66 of its 97 delay cells went to D pins of ingress registers on port
paths (the first release 1.2 build's last round put 25). The ECO stage itself reads the
constraints again after the tap balance, on the extracted wires, and its view agreed with sign-off's (+14.98 ps at
SS). Both are changed after this release; see *After the release* below.

Against release 1.1 and the targets of release 1.2
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This build
     - Target of release 1.2
   * - Worst setup at SS, hold at FF (ps)
     - +7.66, +7.22
     - +14.98, +10.59
     - not below release 1.1's: met
   * - Core clock, balanced leaves at SS: mean, spread (ps)
     - 443.0, 61.5
     - 378.3, 46.8
     - 350, 50: mean missed, spread met
   * - Core clock over every register (sign-off command's ``clock_arrival``, ``clock_skew``) (ps)
     - 443.5, 124.7
     - 380.1, 109.8
     -
   * - Fabric clock spread at SS (ps)
     - 53.6
     - 39.9
     - 50: met
   * - Hold cells in the final netlist: scan inputs, macro pins, register D pins (ingress), other
     - 3,284: 1,370, 797, 824 (454), 279 (routed trial of 26 December)
     - 2,605: 817, 751, 805 (449), 232
     - 2,000: missed
   * - Placed cells; leaf pads; tap chain buffers; ``scan_en`` buffers
     - 58,248; 1,530; 102; 703
     - 56,174; 570; 115; 498 (130.7 um2)
     - fewer than 58,248: met
   * - Power at SS on the workload: total, clock network, standard cells (mW)
     - 159.2, 12.0, 22.9
     - 157.2, 10.0, 21.0
     - lower than release 1.1's: met
   * - Port-register skew at SS; clock-pin slew (ps)
     - 27.0; 53.7
     - 26.7; 54.0
     - 42.7; 60 (limits)
   * - Static IR drop, VDD
     - 2.53%
     - 2.57%
     - at most 3%
   * - Routed wire (um)
     - 1,185,796
     - 1,185,097
     -

The hold cells by class are ``make hold-endpoints``, the cell classes ``make cell-classes`` on the final database,
both run after the build in the clone. The "other" class adds the 4 cells before the reset synchronizer's RESETN
pins to the 228 before other gates; 449 of the D-pin cells serve ``u_parser.u_ingress`` and 732 of the macro-pin
cells the order-table banks. The clock figures are ``make signoff-clock-tree``'s at SS, the sign-off command's
figures from its report; the standard cells' power is the total less the macros' 136.2 mW.

The scan-enable tree, by ``scripts/scan_enable_arrivals.tcl`` on the final database and the hand-off SPEF: 498
BUFx12f (130.70 um2), 12 cells deep at most, reaching the 9,966 scan flops' SE pins between 315.9 and 543.4 ps at SS
(206.6 and 384.4 ps at FF) and the 708 clock gates' SE pins between 326.6 and 511.3 ps at SS, with the worst SE slew
123.6 ps at SS and no slew or capacitance violation on the tree.

After the release
-----------------

Two commits after 7405a80 answer review case R41 of the design review; neither is part of release 1.2.

- 64dc7aa: review case R13's script reads the SDC again once the SPEF is in (section *Review case R13* above).
- 2214df0 (merged as b04129d): the ECO reads its constraints first after its extraction (and again after the tap
  balance, as before), and the last round reads them after its own extraction. ``make eco final`` of that commit on
  12 threads, in a work tree whose flow folder was a copy of this build's (only the ECO stage and the final stage
  ran again), gave an ECO stage with the same figures as this build's up to its route and extraction (60 chain
  buffers out, 895 hold buffers, 1,847 nets routed, setup +14.98 ps at SS and hold +3.73 ps at FF extracted), and a
  last round whose view before its repair equalled the ECO's: setup +14.98 ps at SS and hold +3.73 ps at FF, 23 hold
  endpoints under 9 ps at FF in place of 91. It put 23 delay cells in place of 97, routed 46 nets in 1,156 s, and
  ended with hold +9.07 ps at FF and setup +14.98 ps at SS on its own extraction: 2,531 hold cells in the final
  netlist in place of 2,605 (``make hold-endpoints``: scan inputs 812, macro pins 751, register D pins 738, other
  230). ``signoff run signoff/lumut_fh.toml --only parasitics,slack,clocks,electrical -j 8`` (own ``--out``) on that
  final database passed all four: setup +14.98 ps at SS, hold +9.35 ps at FF, port-register skew 26.4 ps at SS; the
  other check groups were not run on it. No build from a clean clone has run with it.
