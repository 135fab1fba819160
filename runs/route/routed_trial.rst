Routed trial of 26 December: sized return tree, clock trunk, copy clock delay, stitches and a complete first route
==================================================================================================================

Run
---

A worktree with the content of commit 2d9d7e2 (the return tree of f0fda9e, the clock trunk, the write copies'
clock delay, the stitch and far-leaf mends, the incremental ECO route and a first detailed route run to the end),
and ``make signoff NUM_CORES=12 SIGNOFF_ARGS="-j 8"`` at 00:58 UTC. Synthesis to detailed placement had run before
in the same folder on the same RTL and placement scripts (f0fda9e), and their stamps kept them. A CI dry run ran
beside it on 8 threads during the clock-tree and global-route stages. The record was written while the sign-off run was
still running; what came after is listed at the end as not reached.

Stage by stage
--------------

Figures from the stage logs (slow corner SS, fast corner FF, on each stage's own parasitics). The third closing build
(run record "Closing build of 25 December, third: the return tree along the floorplan") is beside them.

.. list-table::
   :header-rows: 1

   * - Stage
     - This trial
     - Third closing build
   * - Global placement
     - 5,120 select gates at their read pins, 159 placer buffers ahead of them removed, 160 select registers in the
       middle of their slices, 256 joins beside their match registers
     - 5,120 select gates, 138 buffers removed
   * - Detailed placement, ideal clocks
     - setup -2.05 ps (TNS -4.52)
     - setup -1.30 ps (TNS -1.52)
   * - Clock tree, 1,017 s
     - 24 taps, 1,527 pad buffers, 62 copy pads on 32 leaves, 61 stitches buffered (93 BUFx4); insertion 490.3 ps,
       spread 96.3 ps at SS; 2,509 hold buffers; setup -2.13 ps, hold +9.66 ps at FF
     - 2,256 pad buffers; insertion 520.8 ps, spread 99.6 ps; 2,333 hold buffers; setup -29.8 ps
   * - Global route, 1,233 s
     - no overflow, 1,300,706 um, 653 repair cells; setup -16.45 ps (TNS -251.7), hold -12.12 ps at FF
       (TNS -122.3)
     - no overflow, 1,385,117 um; setup -38.76 ps (TNS -626.6), hold -17.45 ps at FF
   * - Detailed route, 6,344 s
     - run to the end: 19,992 violations after iteration 0, 2,678, 1,910, 224, 25, then 0 after iterations 5 and
       6, which ran on one thread for about 45 minutes
     - stopped after iteration 1 (3,154 violations left to the ECO)
   * - ECO, extraction before repair
     - setup -36.77 ps (TNS -119.9), hold -44.77 ps at SS and -34.32 ps at FF
     - setup -24.9 ps after its full re-route
   * - ECO, its estimate before its route
     - setup +0.55 ps, hold +29.53 ps at SS and +12.00 ps at FF; 761 hold buffers, 787 cells changed, 773 nets
       unwired, 786 new
     - setup +1.0 ps, hold +12.0 ps at FF; 795 hold buffers; every signal net routed again
   * - ECO, extraction after its route, 2,797 s
     - setup +2.59 ps, hold +23.94 ps at SS and +1.83 ps at FF; 1,559 nets routed, 0 route violations (route
       2,508 s, its last iterations again on one thread)
     - setup -24.9 ps, hold -5.3 ps at FF after its full re-route; 3,153 s

The worst setup at the global route is no longer on the return stage. It is the modify stage into the event register
(``u_book.write_data[7]`` to ``u_book.event_data[37]``) and the event ports (``evt_data[73]``, -13.9 ps).

Return and write stages
-----------------------

``make bank-stages BANK_STAGES_SOURCE=grt`` on the trial's global route, in ps at SS (least of the 20 banks):

=======  ================  =====================================
Stage    This trial        Third closing build, its global route
=======  ================  =====================================
Return   +121.6 (bank 4)   +8.0 (bank 19)
Write    +7.4 (bank 3)     -30.6 (bank 7)
=======  ================  =====================================

The third closing build's figures are from ``make bank-stages`` on its global route, as timed for the run record
"Clock delay of the write copies". The longest read-pin net is 4.3 um. Before the clock trunk and the copy delay, the same RTL on the old tree read
+95.1 ps of return slack at its global route.

ECO
---

The ECO now routes only the nets that it changes over the complete first route, and its estimate held through its
route (the stage log, extracted with the flow's own rules):

::

  ECO result           estimate WNS   extracted WNS   estimate TNS   extracted TNS (ps)
  ECO result: slow setup         0.55            2.59           0.00            0.00
  ECO result: slow hold         29.53           23.94           0.00            0.00
  ECO result: fast setup       204.98          205.20           0.00            0.00
  ECO result: fast hold         12.00            1.83           0.00            0.00
  ECO: 1559 nets routed, 0 route violations, route 2508 s, stage 2797 s wall time on 12 threads

In the third closing build the ECO's +1.0 ps became -24.9 ps after it routed every signal net again. Hold at FF
keeps 1.83 ps of its 12 ps margin, so the margin is used up by the route, not by the top level's flat timing.

Hold buffers
------------

The clock-tree stage placed 2,509 hold buffers (2,849 with the same RTL on the old tree and without the copy delay,
2,333 in the third closing build) and the ECO 761, 3,270 in all against the project's target of fewer than 3,000.
The eight select copies of each bank and the buffered stitches take part of the gain of the copy delay.

Sign-off run
------------

The final stage took 393 s, and the sign-off command then ran beside the hand-off views and review case R13 under
the new check schedule. Its groups as they came in:

::

  FAIL  structure    6 of 7 items passed, 74 s
          fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": u_parser.u_msg_queue.g_entry[4].u_entry_gate.u_icg_leaf_20.CLK
  FAIL  crossings    5 of 6 items passed, 132 s
  PASS  bench        16 of 16 items passed, 200 s
  OPEN  electrical   7 of 13 items passed, 323 s
          fail slew/func/SS: 33 pins over; worst u_parser.u_msg_queue.g_entry[0].u_entry_gate.u_icg_leaf_52/SE 0.3653 ns (at most 0.32)
  FAIL  slack        45 of 47 items passed, 326 s
          fail pending/setup/func/*: nothing fails under the pending row lumut_fh:slack:setup/func/*: remove the row
          fail pending/hold/*/FF: nothing fails under the pending row lumut_fh:slack:hold/*/FF: remove the row
  FAIL  equiv        5 of 6 items passed, 388 s
  PASS  lvs          7 of 7 items passed, 418 s
  OPEN  clocks       14 of 16 items passed, 744 s
          fail slew/func/TT: 73.675 ps (at most 60), u_ahb_slave.write_data_stage[6]$_DFFE_PP_/CLK; 29 of 9972 pins over
  FAIL  gatesim      12 of 24 items passed, 758 s
  OPEN  rtl          3 of 6 items passed, 937 s
  PASS  routing      6 of 6 items passed, 1002 s

Setup and hold are met at every corner in both modes: the slack group fails only on the two pending rows, which
found nothing to cover. The clock-tree stage left one cloned clock gate's CLK pin undriven (already so in
``4_1_cts.odb``), so two registers of message-queue entry 4 have no clock. That one fault fails structure, crossings,
equiv (clocks only), constrained, and 12 of 24 gate-level runs on the final netlist. The step among the tree stage's
new ones that disconnects the pin was not found. The final netlist also fails the rtl check on the 512 write-copy
registers, whose leaves carry the copy delay's pads; that was not traced. The scan-enable pins of the cloned clock
gates (33 pins, 365 ps) and 29 clock pins of the fabric clock (73.7 ps at TT, under the new trunk script's AHB trunk)
are over their slew limits. The run's remaining groups, the hand-off views and R13 had not finished when this record
was written.

Not reached
-----------

The end of the sign-off run, the hand-off views and review case R13 had not finished when this record was written,
so R13's wires are not counted, and no verdict was recorded. The first detailed route run to
the end costs about 106 minutes, against 27 for two iterations, which the release build's time must allow for.
