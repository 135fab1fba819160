Release 1.1: sign-off from a clean clone
========================================

Run
---

``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of commit 965a2cf, with an empty
``build/``, started at 11:13 UTC on 26 December 2026 and ended at 15:09 UTC (236 minutes). The clone lay beside the
project's own checkout, and ``signoff run signoff/lumut_fh.toml --only lock`` (own ``--out``) gave ``PASS lock`` in it
before the build started. This one command ran the flow from synthesis to GDS, with the ECO stage and its last round,
the hand-off views and their checks, ``signoff run signoff/lumut_fh.toml`` on every check group in both modes, and the
project's own checks of the routed block. No stage was restarted or taken from another folder. It is the run that
release 1.1 names. ``runs/signoff.csv``, ``runs/signoff/margins.txt``, ``runs/signoff/exit_evidence.txt``, the routed
picture ``runs/signoff/lumut_fh_routed.png`` and ``doc/integration_figures.rst`` come from this build.

Stage by stage
--------------

Stage times from the step logs (``scripts/stage_times.py``). The listing that ``make signoff`` printed at the end of
this run left out the ECO's last round (``5_5_eco_mend``, 1,770 s), since the script claimed only the ``5_4`` logs
for the ECO stage; the script now counts both and fails on a step log that no stage claims. The listing below is the
corrected script's, on the same logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures from the stage logs
   * - Synthesis, floorplan
     - 99, 60
     -
   * - Global placement, placement
     - 838, 112
     -
   * - Clock tree
     - 1,092
     - 0 sinks dropped by the tree builder; core_clk mean insertion 492.1 ps, spread 107.6 ps at SS (316.3 ps,
       62.6 ps at FF); ahb_hclk 313.2 ps, 72.8 ps at SS; 2,362 hold buffers; after repair setup -0.30 ps at SS and
       hold +9.48 ps at FF on placement estimates; early sign-off checks on ``4_cts.odb`` PARTIAL, lock, placement,
       constrained (19 of 19), exceptions and sdc passed
   * - Global route
     - 1,108
     - no overflow, 1,296,116 um; setup -17.54 ps at SS, hold -9.65 ps at FF on its own parasitics
   * - First detailed route
     - 3,767
     - 0 violations after 8 iterations (19,072, 2,280, 1,373, 50, 10, 4, 4 and 0 after each)
   * - ECO
     - 3,010
     - 908 hold buffers; 1,844 nets routed, 0 route violations
   * - ECO, last round
     - 1,770
     - 12 hold endpoints under 5 ps at FF and 2 slew violators; 14 delay cells, 3,284 hold cells in all; 35 nets
       routed in 1,613 s on 12 threads, 0 route violations
   * - Final
     - 391
     -
   * - Flow in all
     - 12,249
     - the checks then took 1,830 s side by side

The ECO's estimate beside its extraction, then its last round on the extracted wires::

  ECO result                               estimate WNS   extracted WNS   estimate TNS   extracted TNS (ps)
  ECO result: slow setup                             7.18            7.37           0.00            0.00
  ECO result: fast hold                             12.01           -7.12           0.00          -18.99
  ECO result: slow setup, wires x2                   5.28            6.14           0.00            0.00
  ECO result: slow setup, wires x2, clock x0         6.73            8.04           0.00            0.00
  ECO mend after: slow setup WNS     7.66 ps  TNS       0.00 ps
  ECO mend after: fast hold  WNS     5.09 ps  TNS       0.00 ps

Every stage up to the ECO's route gave the same figures as the second routed trial of 26 December (run record
"Routed trial of 26 December, second"), whose flow content up to that stage is the same, on the same 12 threads.

Sign-off run
------------

``signoff run signoff/lumut_fh.toml --record -j 8`` (signoff 1.6d) within that ``make signoff``. Its own lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 29 s
  PASS  structure    7 of 7 items passed, 43 s
  PASS  placement    4 of 4 items passed, 65 s
  PASS  design       14 of 14 items passed, 72 s
  PASS  crossings    6 of 6 items passed, 95 s
  PASS  equiv        6 of 6 items passed, 153 s
  PASS  parasitics   3 of 3 items passed, 190 s
  PASS  electrical   13 of 13 items passed, 190 s
  PASS  slack        45 of 45 items passed, 193 s
  PASS  corners      11 of 11 items passed, 195 s
  PASS  grid         7 of 7 items passed, 206 s
  PASS  bench        16 of 16 items passed, 224 s
  PASS  lvs          7 of 7 items passed, 270 s
  PASS  coverage     3 of 3 items passed, 285 s
  PASS  power        4 of 4 items passed, 515 s
  PASS  exceptions   3 of 3 items passed, 590 s
  PASS  constrained  19 of 19 items passed, 590 s
  PASS  clocks       16 of 16 items passed, 590 s
  PASS  sdc          21 of 21 items passed, 590 s
  PASS  macros       11 of 11 items passed, 594 s
  PASS  rtl          7 of 7 items passed, 676 s
  PASS  ir           2 of 2 items passed, 900 s
  PASS  gatesim      24 of 24 items passed, 905 s
  PASS  routing      6 of 6 items passed, 1038 s
  PASS  mutants      2 of 2 items passed, 1375 s
  PASS  drc          3 of 3 items passed, 1822 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lumut_fh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The notes that the command printed say what it left out or estimated. Among them: paths that touch the SRAM macros
are estimates, since their timing views are typical only; one set of RC rules serves the slow and the fast corner;
the equivalence and RTL checks compare with ``scan_en`` and ``test_mode`` at 0, and 3 of 35,631 RTL compare points
rest on 20,000 random cycles rather than a proof; the kit has no LVS deck, so the GDS's metal and vias were traced to
the cells' pins; the deck ran on 296 of the die's 1,480 windows, and 59,597 markers in 15 rules that stock blocks
also break are not judged; power and IR drop take the macros' stated loads. The mutant draw's survivors are 31 (the
lost reset of the ingress's header-truncation pulse, which ``make formal-survivor30`` proves equivalent under the
reset rule under its earlier number) and 109.

Figures from the command's report:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, func
     - +7.66 ps SS, +102.8 ps TT, +142.7 ps FF
   * - Hold, func and shift
     - +12.2 ps SS, +15.2 ps TT, +7.22 ps FF
   * - Setup, shift
     - +93.5 ps SS
   * - Slew and capacitance
     - worst slew 297.6 ps at SS (``hold22587/Y``, limit 320 ps), worst load 15.8 fF; no pin over
   * - Port-register skew, func
     - core_clk 27.0 ps SS, 14.9 ps TT, 15.6 ps FF (limit 42.7 ps); ahb_hclk 34.0 ps SS
   * - Clock-pin slew
     - 53.7 ps at TT (limit 60 ps)
   * - IR drop
     - 2.53% (16.0 mV) on VDD, 1.62% (10.2 mV) on VSS
   * - Power on the workload
     - 159.2 mW at SS
   * - Cells
     - 45,235 after synthesis (42,716 without buffers and ties), 58,248 placed; 9,974 registers
   * - Wire
     - 1,185,796 um and 661,176 vias; none on M7
   * - RTL against the final netlist
     - 228 of 228 outputs, 10,012 of 10,015 register next states, 9,971 clocks and resets, 5,446 macro inputs
       proved; 0 differences in 64 random runs of 20,000 cycles

The release bars
~~~~~~~~~~~~~~~~

After the build, ``signoff run signoff/lumut_fh.toml --release -j 12`` (own ``--out``) ran in the same clone on the
same files, with the ``runs/signoff.csv`` that the build had just recorded. With ``--release`` nothing may be open.
It took 22 minutes and ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS lumut_fh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

``make signoff`` ended "sign-off checks: 11 passed, 0 failed"::

  check                    threads  start s   wall s  result
  signoff-run                    8        0     1828  passed
  signoff-handoff                3        0     1738  passed
  signoff-coupling               1        0      910  passed
  test-xcheck                    1      910        6  passed
  signoff-scan                   1      916       64  passed
  signoff-final                  1      980        6  passed
  signoff-floorplan              1      986        8  passed
  signoff-reserved               1      994       12  passed
  signoff-gate-enables           1     1006       78  passed
  signoff-evidence               1     1828        2  passed
  signoff-margins                1     1828        2  passed
  sign-off verdict: SIGNOFF PASS lumut_fh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Review case R13 (``signoff-coupling``)::

  R13 PASS: no negative slack with the reserved-track wires
  Worst slack (ps)                          without wires  with wires  change
  setup at SS, x2                                     7.59        6.13   -1.46
  setup at SS, x2, clock nets x0                      7.59        8.39    0.80
  hold at FF, x0                                      7.17        7.65    0.47
  hold at FF, x0, clock nets x2                       7.17        7.12   -0.05

The other own checks: SLVT 11.1% of the cells and utilization 50.3% after repair, 3,284 hold buffers
(``signoff-final``); 16 chains flushed on the final netlist, 655 or 656 flops in each core chain and 132 in the
fabric chain (``signoff-scan``); no signal shape on M7 (``signoff-reserved``); no path from an input port to any of
the 708 clock-gate enable pins (``signoff-gate-enables``); no control output unknown after reset, and the check
failed as it must on RTL without the event queue's reset (``test-xcheck``); every hand-off view written, with its
SDC, budget, timing-model, abstract and damaged-copy checks passing (``signoff-handoff``).

Not met, not judged by the sign-off command
-------------------------------------------

The specification's aim for the core clock tree, a mean insertion of at most 350 ps with a spread of at most 50 ps at
SS, is missed (492.1 ps and 107.6 ps on the tree stage's estimate). The sign-off command has no limit on it, and its
clocks check passes on port-register skew and clock-pin slew.
