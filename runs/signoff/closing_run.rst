Sign-off run from a clean checkout
==================================

Run
---

Two builds, both started from an empty ``build/``. The RTL is that of commit 1e9d66f (the event queue as a ring).

- **Build A**: ``make signoff NUM_CORES=12`` in a clean checkout of commit 283bd6a. It ran the flow to GDS, and
  stopped in the hand-off checks: ``handoff-check-liberty-slow`` failed (below), and the views were then a
  prerequisite of the sign-off run. ``make signoff-run SIGNOFF_ARGS="--record -j 3"`` was then run in the same
  checkout. Its ECO stage freed the HB1 and HB2 delay cells before ``repair_design``, which took them as long-wire
  buffers (``wire32237``, an HB1, drove 77 um of new wire); after the ECO's route the slew reached 1.1 ns and
  setup -419.6 ps at SS.
- **Build B**, the closing build: a copy of build A's checkout and ``build/``, brought to commit c3f499d (the hold
  cells freed for the hold repair only) and later to 50f8e02 (the hand-off views run as one check among the
  others, the crossing and structure entries of the sign-off configuration). The copy's stage stamps were computed
  again for its own path with the same inputs, since a stamp names the previous stage's stamp file by its absolute
  path; ``make signoff`` then kept synthesis to the first detailed route, whose inputs had not changed, and ran the
  ECO stage, fill, GDS, the views and every check of the list with ``SIGNOFF_ARGS="--record -j 8"``. This is not a
  single ``make signoff`` from a clean checkout of one commit.

Stage by stage
--------------

Figures from the stage logs of this run (``4_1_cts.log``, ``5_1_grt.log``, ``5_2_route.log``, ``5_4_eco.log``).
Slack is at the slow corner (SS) and the fast corner (FF) on the stage's own parasitics: placement estimates after the
tree, global-route estimates after global routing, and OpenRCX extraction of the routed wires in the ECO stage.

===============================  ===========================================================================
Stage                            Figures
===============================  ===========================================================================
Synthesis to placement           synth 63 s, floorplan 47 s, global placement and placement about 10 minutes
Clock tree, 580 s                core_clk insertion 524.8 ps, spread 102.1 ps at SS (490.9 and 184.0 before
                                 padding); 325.5 ps, 89.7 ps at FF; ahb_hclk 177.7 ps, 8.8 ps at SS; SRAM
                                 clock pins -3.6 to +51.6 ps from the register mean at SS. 2,039 padding
                                 buffers; the late-leaf pass moved 112 leaves, widened the spread from 101.9 to
                                 177.7 ps and was taken off again. 2,257 hold buffers (705 on scan paths).
                                 After repair: setup -62.9 ps SS, hold +11.7 ps SS and +9.1 ps FF.
Global route, 582 s              no overflow after 13 extra passes; setup -106.2 ps SS, hold -9.5 ps SS and
                                 -33.9 ps FF on global-route parasitics
Detailed route, 1,806 s          two passes, 3,774 violations left for the ECO stage's route; 1,602,159 um
ECO repair, build B              before: setup -156.7 ps (TNS -11,075 ps) SS, hold -18.5 ps SS and -29.3 ps FF,
                                 292 slew and 1 capacitance violations. repair_design: 266 buffers in 290 nets,
                                 11 cells resized. repair_timing -setup: 401 cells resized (254 to a faster
                                 threshold voltage), 8 cloned, 35 pin swaps, no endpoint left below zero on
                                 the repair's own estimate.
ECO route, build B               hold repair: 8 hold buffers, hold -0.9 ps left (RSZ-0064), 970 cells new or
                                 changed in all. Route of every signal net from the guides: 27,460 violations
                                 after the first pass, none after the eighth; 1,611,003 um, 707,915 vias, M6
                                 394,406 um, M7 16,229 um. ECO stage 3,282 s. After, on extracted parasitics:
                                 setup -332.5 ps (TNS -6,445 ps) SS and -96.7 ps FF, hold -15.2 ps SS and
                                 -17.8 ps FF, 737 lines of slew violations up to 848 ps.
===============================  ===========================================================================

Sign-off run of build B
-----------------------

``signoff run signoff/lumut_fh.toml --record -j 8`` on build B's final database (signoff 1.6d), recorded in
``runs/signoff.csv``. Verdict: **SIGNOFF FAIL**, 20 checks passed; failed: routing, ir, drc, lvs, slack, clocks,
electrical. Every failed item stands in ``signoff/pending``.

===============  ======  =====================================================================================
Check            Result  Figures
===============  ======  =====================================================================================
bench            pass    16 of 16 runs; feed 102.03 Gb/s, backpressure 0, lookup latency 6 cycles
coverage         pass    97.9% of lines, 96.8% of branches
mutants          pass    96.7% of all, 100% of control mutants (survivor 30 as before)
gatesim          pass    24 of 24 runs on the synthesized and final netlists, from three random starts and all ones
equiv, rtl       pass
structure        pass    with the constant event bits and ``ahb_htrans[0]`` listed
crossings        pass    12,098 crossings under the four entries of the configuration
power            pass    156.9 mW at SS on the workload run (136.7 mW of it the macros' stated loads)
ir               fail    4.71% on VDD, 4.51% on VSS (limit 3%)
slack            fail    setup -332.4 ps SS, -101.0 ps FF; hold -15.2 ps SS, -16.3 ps FF in func; shift mode
                         hold -40.8 ps FF and removal -81.8 ps SS on ``core_rst_n``
clocks           fail    core_clk insertion 506.5 ps at SS; port skew 75.7 ps at SS against 42.7 ps, clock-pin
                         slew 79.3 ps at TT against 60 ps
electrical       fail    201 pins over the slew limit at SS (worst 876.8 ps), one over the capacitance limit
routing          fail    47,259 rule markers, most Min_Area on M2 (32,039)
drc              fail    34,261 markers of classes a stock block does not have, most V1.M2.EN.2 (30,997); 11 M2
                         shapes of the database missing from the GDS
lvs              fail    the same 11 shapes; every other item passed
placement,       pass
grid, macros,
size, corners,
parasitics,
sdc,
constrained,
exceptions,
goals
===============  ======  =====================================================================================

The first sign-off run, on the route without the ECO stage, passed drc, lvs and routing
(``first_run.rst``), so the route of the ECO stage is the first suspect for those three; it was not traced in this
pass.

The project's own checks (``make signoff``'s list, build B): 7 passed, 3 failed.

- ``signoff-handoff`` failed: the slow and fast timing models give ``evt_valid`` and ``s_axis_tready`` a
  clock-to-output 37.6 and 30.1 ps (slow) and 29.9 and 23.9 ps (fast) shorter than the netlist with its SPEF;
  every other compared slack agreed within 5 ps. Not yet traced.
- ``signoff-run`` failed with the verdict above.
- ``signoff-coupling`` failed: review case R13 reads setup -340.1 ps with the reserved-track wires against
  -333.8 ps without (6.3 ps worse at SS), and hold -15.5 ps with them against -15.9 ps without, at FF. The
  block's own misses set these figures; the wires add 6.3 ps to the worst setup path. 617 nets have 16,256 um of
  M7 beside a reserved track, and 5,062 nets couple to the wires, 3,555 fF in all (``r13_coupling.txt``).
- Passed: the four-state reset check, the scan flush of the final netlist (16 chains), SLVT share (7.8%),
  outline, pins and pin order, reserved M7 tracks (2,541 signal shapes on M7, none on a reserved track; the
  abstract's 3,794 M7 shapes, none on one), the exit evidence (``exit_evidence.txt``) and the margins
  (``margins.txt``).

Why the ECO made setup worse
----------------------------

On the extracted wires before the ECO, setup at SS was -156.7 ps; the repair's own estimate then left no endpoint
below zero; after the ECO's route it was -332.5 ps. The worst path after the route starts at bank 14's read port
and shows where the difference comes from (``5_4_eco_worst_setup.rpt`` of build B)::

  u_book.gen_bank[14].u_bank.u_macro/rd_out[145]   (fakeram7_256x256)  239.8
  place28182/Y (BUFx2_ASAP7_75t_L)       14.99 fF   80.2
  wire32192/Y  (BUFx2_ASAP7_75t_SL)      53.92 fF   74.8   slew 219 ps
  _58280_/Y    (AO221x1_ASAP7_75t_L)      0.54 fF  308.7
  place20198/Y (BUFx2_ASAP7_75t_L)       31.30 fF   63.1
  _58283_/Y    (OR4x1_ASAP7_75t_SL)       1.34 fF  143.2
  ...
  slack (VIOLATED)                                -332.45

``wire32192`` is one of the buffers that ``repair_design`` put on a long net. The nets that the repair creates have
no parasitics in its session, since the extracted SPEF knows only the old nets, and the log says so::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.

The kit has no wire-load model, so the repair sized every new net as if it had no wire: a BUFx2 ended up driving
54 fF. The ECO stage must estimate the new nets' wires before it judges them (for example from an incremental global
route of the changed nets, before the setup and hold repair); that change has not been made or run.
