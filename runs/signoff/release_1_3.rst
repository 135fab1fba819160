Release 1.3: sign-off from a clean clone
========================================

Run
---

``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of commit 437a2a9, with an empty
``build/``, started at 00:56 UTC on 28 December 2026 and ended at 06:52 UTC (356 minutes). This one command
ran the flow from synthesis to GDS, the ECO stage with the tap balance and its last round, the hand-off views and
their checks, ``signoff run signoff/lumut_fh.toml`` on every check group in both modes, and the project's own checks
of the routed block. No stage was restarted or taken from another folder. It is the run that release 1.3 names.
``runs/signoff.csv``, ``runs/signoff/margins.txt``, ``runs/signoff/exit_evidence.txt``, the routed picture
``runs/signoff/release_1_3_routed.png`` (drawn in the clone by ``flow/routed_picture.py``, the script of ``make
routed-picture``) and ``doc/integration_figures.rst``
come from this build.

Against release 1.2 (7405a80) the build's inputs differ in:

- the RTL of the bridge's core side, ``rtl/lumut_regs.sv`` (commit 4322412, run record "Bridge response under a
  core reset"): a core reset keeps a raised acknowledge until the synchronized request falls, and
  ``bridge_error`` has no reset;
- the testbench's ``resets`` run, which puts a core reset at every core cycle of crossings to unmapped words
  (8a5bd07); the sign-off command runs it on the RTL and on both netlists;
- the ECO stage and its last round, which read their constraints after their own extraction (2214df0, merged as
  b04129d), and review case R13's script, which reads them again after the SPEF (64dc7aa);
- the reasons, not the values, of the bridge's crossing in the sign-off configuration and of its two exceptions in
  ``constraints/func.sdc`` and ``constraints/shift.sdc``.

Synthesis therefore gave a new netlist, and every stage ran anew.

Stage by stage
--------------

Stage times from the step logs (``scripts/stage_times.py``), on 12 threads of the build's machine, which ran the
flow about 1.4 times slower than the machine of the release 1.2 build (global placement 1,071 s against 762 s):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures from the stage logs
   * - Synthesis, floorplan
     - 135, 80
     -
   * - Global placement, placement
     - 1,098, 194
     -
   * - Clock tree
     - 2,161
     - 36 taps, tap means 474.4 to 497.1 ps at SS before the chains; 1,504 hold buffers (254 on scan paths)
   * - Global route
     - 1,546
     - no overflow, 1,297,623 um; setup -19.85 ps at SS, hold -10.40 ps at FF on its own parasitics
   * - First detailed route
     - 4,384
     - 0 violations
   * - ECO
     - 5,332
     - 17 tap chain buffers taken out, one from each of taps 13 to 30 but tap 25 (balanced registers' mean 413.7 to
       406.4 ps at SS on the buffers' own delays); 2 port-leaf pads, 10 setup pads; 925 hold buffers;
       1,928 nets routed in 3,255 s, 0 route violations; setup +12.57 ps at SS and hold -0.01 ps at FF extracted
   * - ECO, last round
     - 2,833
     - 5 hold endpoints under 9 ps at FF in its own view (two ingress D pins, the reset synchronizer's two RESETN
       pins, one scan input); 5 delay cells; 2,833ROUTE
   * - Final
     - 502
     -
   * - Flow in all
     - 18,266
     - the checks then took 3,076 s side by side

The last round's view before its repair (setup +12.76 ps at SS, hold +0.13 ps at FF) equalled the ECO's extracted
view within 0.2 ps, as 2214df0 meant it to: it read the port budgets on its own extracted wires, and mended 5
endpoints where the last round of the release 1.2 build, reading them without the wires, mended 91.

Sign-off run
------------

``signoff run signoff/lumut_fh.toml --record -j 8`` (signoff 1.6d) within that ``make signoff`` ended::

  PASS  lock         3 of 3 items passed, 0 s
  ...
  PASS  slack        45 of 45 items passed, 344 s
  PASS  clocks       16 of 16 items passed, 1079 s
  PASS  gatesim      24 of 24 items passed, 1795 s
  PASS  mutants      2 of 2 items passed, 2312 s
  PASS  drc          3 of 3 items passed, 3063 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lumut_fh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check group that release 1.2 passed passed here, with the same kinds of notes (SRAM power from Liberty and
``power.macro_mw`` only, one set of RC rules, RTL compared with ``scan_en`` and ``test_mode`` at 0 and 3 of 35,631
compare points on random cycles, no LVS deck, 296 of 1,480 DRC windows with 58,723 markers in 16 unjudged rules,
mutant survivors 31 and 109). The ``resets`` run, with the cases of 8a5bd07, passed on the RTL (``bench``) and on
the synthesized and final netlists from four start states each (``gatesim``). ``signoff run --release`` was not
run on this build.

Worst slack by mode and corner (``runs/signoff/margins.txt``): setup +10.41 ps at SS, +105.3 ps at TT and
+150.3 ps at FF in functional mode, +119.4 ps at SS in shift mode; hold +20.9 ps at SS, +17.6 ps at TT and +9.80 ps
at FF in both modes.

Own checks
----------

``make signoff`` ended "sign-off checks: 11 passed, 1 failed"::

  check                    threads  start s   wall s  result
  signoff-run                    8        0     3074  passed
  signoff-handoff                3        0     2732  passed
  signoff-coupling               1        0     1828  passed
  test-xcheck                    1     1828       10  passed
  signoff-scan                   1     1838      116  passed
  signoff-final                  1     1954        8  passed
  signoff-floorplan              1     1962       18  passed
  signoff-reserved               1     1980       24  passed
  signoff-gate-enables           1     2004      102  passed
  signoff-clock-tree             1     2106      250  FAILED
  signoff-evidence               1     3074        2  passed
  signoff-margins                1     3074        2  passed

  CLOCK TREE FAIL: core_clk mean 407.6 ps at SS over 350 ps

The clock check failed on the core clock's mean alone: the balanced leaves at SS read 407.6 ps mean and 37.0 ps
spread (388.7 to 425.7 ps over 9,285 pins), the fabric clock 46.5 ps, both spreads inside the aim of 50 ps. The
tap balance took out 17 chain buffers (release 1.2: 60). Taps 0 and 12 have no chain buffer and stood at 407.1 and
400.9 ps on the routed wires; the other taps that kept all their buffers stood at 401.9 to 414.0 ps, within one
buffer (about 22.6 ps) of them, and each late tap lost one. At the tree stage's estimate the taps' register means
were 474.4 to 497.1 ps here, against 467.6 to 492.3 ps in release 1.2.

Review case R13 passed with the script of 64dc7aa: without the top level's wires setup +10.79 ps at SS and hold
+9.76 ps at FF, against the sign-off command's +10.41 ps and +9.80 ps; with them +9.06 ps and +9.00 ps at the
worst. The 16 chains flushed on the final netlist with 655 or 656 flops in each core chain and 132 in the fabric
chain, no signal shape lay on M7, no path ran from any of the 233 input ports to the 827 clock-gate enables, SLVT
was 11.2% of the cells and utilization 50.2%, the four-state check failed as it must on the RTL without the event
queue's reset, and every hand-off view and damaged copy was judged as it must be.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - This build
   * - Worst setup at SS, hold at FF (ps)
     - +14.98, +10.59
     - +10.41, +9.80
   * - Core clock, balanced leaves at SS: mean, spread (ps); aims 350, 50
     - 378.3, 46.8
     - 407.6, 37.0
   * - Core clock over every register (sign-off command's ``clock_arrival``) (ps)
     - 380.1
     - 409.6
   * - Fabric clock spread at SS (ps); aim 50
     - 39.9
     - 46.5
   * - Hold cells in the final netlist: scan inputs, macro pins, register D pins, other (RESETN included)
     - 2,605: 817, 751, 805, 232
     - 2,434: 859, 521, 772, 282
   * - Hold cells by stage: after the tree, ECO, its last round
     - 1,613, 895, 97
     - 1,504, 925, 5
   * - Placed cells; leaf pads; tap chain buffers; ``scan_en`` buffers
     - 56,174; 570; 115; 498 (130.7 um2)
     - 56,038; 371; 172; 535 (140.4 um2)
   * - Cells after synthesis (without buffers and ties)
     - 45,235 (42,716)
     - 45,287 (42,742)
   * - Power at SS on the workload: total, clock network (mW)
     - 157.2, 10.0
     - 157.6, 10.3
   * - Port-register skew at SS (core clock); clock-pin slew at TT (ps); limits 42.7, 60
     - 26.7; 54.0
     - 28.0; 56.1
   * - Static IR drop, VDD and VSS; limit 3%
     - 2.57%, 1.88%
     - 2.81%, 2.78%
   * - Routed wire (um)
     - 1,185,097
     - 1,187,257

The hold cells by class are ``make hold-endpoints``, the cell classes ``make cell-classes`` on the final database,
both run in the clone after the build; 512 of the macro-pin cells serve the order-table banks and 406 of the D-pin
cells ``u_parser.u_ingress``. The scan-enable tree, by ``scripts/scan_enable_arrivals.tcl`` on the final database:
535 BUFx12f (140.41 um2), 11 cells deep at most, to 9,966 scan flop and 827 clock-gate SE pins.

Against release 1.2 the hold cells fell by 171, the last round's by 92 of them (2214df0), and the macro-pin class by
230; the scan-input class rose by 42. Setup at SS lost 4.57 ps and the core clock's mean rose by 29.3 ps; the cause
of either in this placement was not read.

Not run or open
---------------

- ``signoff run --release`` was not run on this build.
- The core clock's mean insertion, 407.6 ps at SS against the specification's aim of 350 ps, fails the project's
  clock check, as in every build so far.
- Hold cells: 2,434 against release 1.2's target of 2,000.
- The last round's route of 9 nets took 2,532 s on 12 threads, since the router's first passes run over the whole
  block.
