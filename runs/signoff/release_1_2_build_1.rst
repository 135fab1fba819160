Release 1.2, first build from a clean clone
===========================================

Run
---

``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of commit 1cb8262, with an empty
``build/``, started at 02:37 UTC on 27 December 2026 and ended at 06:01 UTC (204 minutes). The clone lay beside the
project's own checkout, and ``signoff run signoff/lumut_fh.toml --only lock`` (own ``--out``) gave ``PASS lock 3 of
3 items passed`` in it before the build started. This one command ran the flow from synthesis to GDS, the ECO stage
and its last round, the hand-off views and their checks, ``signoff run signoff/lumut_fh.toml`` on every check group
in both modes, and the project's own checks of the routed block. No stage was restarted or taken from another
folder. Commit 1cb8262 holds every release 1.2 change of the tree stage (run record "The release 1.2 changes at the
tree stage and the global route") and an ECO last round at 9 ps of hold at FF; it does not hold the tap balance of
the ECO stage (run record "Tap balance on the routed wires"), which was written while this build ran.

The build is not released: it passed the sign-off command, but missed the core clock's spread, which the tap balance
brings under its aim on this same build's first route (below). Release 1.1 stays the signed-off release. The routed
picture of this build is ``runs/signoff/release_1_2_build_1_routed.png`` (``make routed-picture`` in the clone).

Stage by stage
--------------

Stage times from the step logs (``scripts/stage_times.py``) and figures from them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures from the stage logs
   * - Synthesis, floorplan
     - 83, 51
     -
   * - Global placement, placement
     - 637, 85
     -
   * - Clock tree
     - 1,061
     - 36 taps, 218 trunk and chain buffers, tap means 467.6 to 492.3 ps at SS before the chains; 570 leaf pads;
       1,613 hold buffers (265 on scan paths); the same figures as the 4-thread tree stage of 8a9de36 on the
       release 1.1 placement
   * - Global route
     - 1,316
     - no overflow, 1,295,442 um; setup -21.62 ps at SS, hold -9.84 ps at FF on its own parasitics
   * - First detailed route
     - 2,914
     - 0 violations after 7 iterations (16,568, 1,989, 973, 38, 28, 28 and 0 after each)
   * - ECO
     - 2,263
     - 1,027 hold buffers, 8 port-register pads, 1 setup pad; 2,076 nets routed, 0 route violations;
       setup +11.14 ps at SS and hold -2.79 ps at FF extracted
   * - ECO, last round
     - 1,660
     - 24 hold endpoints under 9 ps at FF and 2 slew violators; 25 delay cells, 2,665 hold cells in all; 58 nets
       routed in 1,413 s on 12 threads, 0 route violations; hold +8.34 ps at FF extracted
   * - Final
     - 414
     -
   * - Flow in all
     - 10,483
     - the checks then took 1,708 s side by side

Sign-off run
------------

``signoff run signoff/lumut_fh.toml --record -j 8`` (signoff 1.6d) within that ``make signoff`` ended::

  PASS  lock         3 of 3 items passed, 0 s
  ...
  SIGNOFF PASS lumut_fh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check group that release 1.1 passed passed here, with the same notes (SRAM paths estimated from typical views,
one set of RC rules, RTL compared with ``scan_en`` and ``test_mode`` at 0 and 3 of 35,622 compare points on random
cycles, no LVS deck, 296 of 1,480 DRC windows with 58,759 markers in 15 unjudged rules, mutant survivors 31 and
109).

Own checks
----------

``make signoff`` ended "sign-off checks: 11 passed, 1 failed"::

  check                    threads  start s   wall s  result
  signoff-run                    8        0     1706  passed
  signoff-handoff                3        0     1656  passed
  signoff-coupling               1        0      844  passed
  test-xcheck                    1      844        6  passed
  signoff-scan                   1      850       80  passed
  signoff-final                  1      930        6  passed
  signoff-floorplan              1      936        8  passed
  signoff-reserved               1      944       12  passed
  signoff-gate-enables           1      956       52  passed
  signoff-clock-tree             1     1008      114  FAILED
  signoff-evidence               1     1706        2  passed
  signoff-margins                1     1706        2  passed

  CLOCK TREE FAIL: core_clk mean 411.7 ps at SS over 350 ps; core_clk spread 68.6 ps at SS over 50 ps

Review case R13 passed (setup +10.66 ps at SS and hold +9.20 ps at FF with the top level's wires, the worse of each
pair of views), the 16 chains flushed on the final netlist with 655 or 656 flops in each core chain, no signal on
M7, no path from an input port to the 708 clock-gate enables, and every hand-off view and damaged copy was judged as
it must be.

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
     - +11.1, +10.0
     - not below release 1.1's: met
   * - Core clock, balanced leaves at SS: mean, spread (ps)
     - 443.0, 61.5
     - 411.7, 68.6
     - 350, 50: missed
   * - Core clock over every register (sign-off command's ``clock_arrival``, ``clock_skew``) (ps)
     - 443.5, 124.7
     - 413.9, 117.5
     -
   * - Fabric clock spread at SS (ps)
     - 53.6
     - 40.5
     - 50: met
   * - Hold cells in the final netlist: scan inputs, macro pins, register D pins (ingress), other
     - 3,284: 1,370, 797, 824 (454), 279 (routed trial of 26 December)
     - 2,665: 821, 859, 755 (410), 230
     - 2,000: missed
   * - Placed cells; leaf pads; tap chain buffers; ``scan_en`` buffers
     - 58,248; 1,530; 102; 703
     - 56,300; 570; 175; 498 (130.7 um2)
     - fewer than 58,248: met
   * - Power at SS on the workload: total, clock network, standard cells (mW)
     - 159.2, 12.0, 22.9
     - 157.6, 10.4, 21.3
     - lower than release 1.1's: met
   * - Static IR drop, VDD
     - 2.53%
     - 2.62%
     - at most 3%
   * - Routed wire (um)
     - 1,185,796
     - 1,186,461
     -

The hold cells by class are ``make hold-endpoints``, the cell classes ``make cell-classes`` (scripts/cell_classes.tcl)
on the final database, both run after the build in the clone. The "other" class adds the 4 cells before the reset
synchronizer's RESETN pins to the 226 before other gates. The clock figures are ``make signoff-clock-tree``'s at SS;
the standard cells' power is the total less the macros' 136.2 mW.

The tap balance on this build's first route
-------------------------------------------

The ECO's tap balance (``flow/tap_balance.tcl``, commit fa7c022 and later) ran on a copy of this build's flow folder
up to the first detailed route, with ``make eco`` and ``make final`` at 4 threads in a work tree of its own beside
this build's checks. On the first route it took 60 chain buffers out of the 36 taps' chains and predicted the
balanced leaves at 349.6 to 395.4 ps at SS, 45.8 ps apart, with a mean of 377.1 ps, against 386.0 to 454.4 ps and
411.1 ps before. The ECO then added 888 hold buffers against this build's 1,027, and ended at +14.07 ps of setup at
SS and +3.73 ps of hold at FF extracted before its last round. Its final figures are in the run record "Tap balance
on the routed wires".
