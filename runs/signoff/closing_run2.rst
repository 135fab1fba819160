Closing build of 25 December: repair at global route and the fresh ECO route
==============================================================================

Run
---

A fresh clone of commit 4188ed8 with a copy of the release 1.0 build's flow folder (``signoff/release_run.rst``;
synthesis, floorplan and placement at 12 threads from commit f60d81f, whose files for those stages are the same),
its stamps recomputed for the clone, and those of the clock tree and later removed. Then ``make signoff
NUM_CORES=12 SIGNOFF_ARGS="--record -j 8"``, started at 02:01 UTC. The make reported synthesis, floorplan and
placement with unchanged inputs and ran the clock tree, global route and the first detailed route of 4188ed8. Its
ECO stage was stopped after the repair, the checkout moved to commit 8f84df9 (whose stage files are those of
4188ed8 but for the ECO's buffer insertion, d8c4c27), and ``make signoff`` with the same arguments started again at
04:00 UTC; it kept every stage up to the first detailed route by its stamps and ran the ECO stage, fill, GDS, the
hand-off views, the sign-off command and the project's own checks. The build shared the machine with the trials of
``route/repair_reroute.rst`` and ``floorplan/power_grid_m5.rst``, so its run times are longer than an idle machine
gives.

Stage by stage
--------------

Figures from the stage logs (slow corner SS, fast corner FF, on each stage's own parasitics).

===============================  ===========================================================================
Stage                            Figures
===============================  ===========================================================================
Synthesis to placement           kept from the release build
Clock tree, 693 s                as the release build (core_clk insertion 545.7 ps, spread 134.2 ps at SS),
                                 and one register moved off a branch net: ``u_book.u_event_queue.count[1]``
                                 from ``clknet_4_11_0_clock_root_core_clk_regs`` (116.5 um from its driver) to
                                 ``clknet_leaf_192_clock_root_core_clk_regs`` (8.0 um). After repair: setup
                                 -2.4 ps SS, hold +10.2 ps SS and +8.9 ps FF.
Global route, 2,892 s            before repair: setup -185.9 ps (TNS -6,695 ps) SS, hold -38.3 ps FF. Repair:
                                 229 buffers on 142 nets for slew, 115 buffers, 447 cells resized (264 to a
                                 faster threshold voltage), 2 cloned, 70 pin swaps for setup (-90.3 ps left on
                                 6 endpoints), 186 hold buffers; 1,238 cells and 892 ``hold*`` cells in all.
                                 Fresh global route: no overflow; setup -110.2 ps (TNS -2,879 ps) SS, hold
                                 +8.1 ps SS and -14.8 ps FF.
Detailed route, 3,186 s          two passes, 4,238 violations left for the ECO's route
ECO repair                       before: setup -185.5 ps (TNS -9,267 ps) SS, +36.6 ps FF; hold -54.9 ps SS and
                                 -56.2 ps FF. ``repair_design``: 148 buffers on 166 nets. Setup repair: 45
                                 buffers, 233 cells resized (187 to a faster threshold voltage), 36 pin swaps,
                                 -77.2 ps left on the repair's own parasitics (``match_word[133]``). Hold: 27
                                 hold buffers; ``mend_hold``: 2 delay cells (bank 9's ``wd_in[236]`` and
                                 ``wd_in[206]``).
ECO route, 4,932 s in all        591 cells new or changed, 1,295 nets changed; fresh global route, then a
                                 detailed route of every signal net: 29,990 violations after the first pass,
                                 none after the eighth; 1,618,241 um, 709,376 vias, M5 346,089 um, M6
                                 410,107 um, M7 17,109 um. After, extracted from the written database: setup
                                 -160.2 ps (TNS -7,494 ps) SS and +27.4 ps FF, hold +4.5 ps SS and -6.7 ps FF;
                                 3,446 hold buffers.
===============================  ===========================================================================

The ECO's setup repair read -77.2 ps on its own parasitics and the route gave -160.2 ps (release 1.0: -22.3 and
-220.6 ps). The worst path at sign-off runs from ``u_book.read_select[4]`` through its select broadcast: the
BUFx16f ``load_slew33243`` drives 51.0 fF and the BUFx12f ``place26070`` after it takes 180.2 ps, then the
AO22/AO221/OR4 mux of the return stage into ``u_book.match_word[146]``. The causes and the trials around this build
are in ``route/repair_reroute.rst``.

Sign-off run
------------

``signoff run signoff/lumut_fh.toml --record -j 8`` (signoff 1.6d) within that ``make signoff``, recorded in
``runs/signoff.csv``. Verdict: **SIGNOFF FAIL**, 23 checks passed; failed: clocks, electrical; open: ir, slack. The
pending list of 8f84df9 was that of release 1.0: its clock-pin slew row had nothing left under it (a failed item),
and it had no row for the new capacitance miss.

===============  ======  =====================================================================================
Check            Result  Figures
===============  ======  =====================================================================================
bench            pass    16 of 16 runs; feed 102.03 Gb/s, backpressure 0, lookup latency 6 cycles
coverage         pass    97.87% of lines, 96.85% of branches, no exclusion
mutants          pass    96.7% of all, 100% of control mutants (survivor 30 as before)
gatesim          pass    24 of 24 runs on the synthesized and final netlists, from three random starts and all ones
equiv, rtl       pass    proved equal to the synthesized netlist, with ``scan_en`` and ``test_mode`` at 0
structure,       pass
crossings
power            pass    160.3 mW at SS on the workload run
routing          pass    0 opens, 0 shorts, 0 rule violations in 57,633 signal nets
drc              pass    258 rules, no marker; no wire, via, pin or cell of the database missing from the GDS
lvs              pass    0 opens in 57,635 nets, 0 shorts, every port labelled
ir               open    3.99% on VDD, 4.27% on VSS (limit 3%)
slack            open    setup -160.2 ps SS (270 endpoints), -13.6 ps TT (1 endpoint), +26.2 ps FF in func; hold
                         +4.5 ps SS, +8.5 ps TT, -2.5 ps FF (5 endpoints at bank 9's write data) in both modes;
                         output budget of ``evt_data`` -13.9 ps at SS (7 of 224 outputs), met at TT and FF
electrical       fail    slew: 165 pins over 320 ps at SS, 106 at TT, 151 at FF (worst 623.5 ps at
                         ``place24276/A``); capacitance: ``_58978_/Y`` 23.98 fF against 23.04 fF, one pin at
                         every corner, with no pending row
clocks           fail    clock-pin slew 53.8 ps at TT (limit 60), so the stale pending row fails; port skew
                         66.1 ps SS, 71.2 ps TT, 75.5 ps FF (limit 42.7 ps, 129 of 1,661 port registers at SS)
goals, size,     pass    die 143,505 um2; 34,433 cells without buffers and ties
placement,
macros, grid,
design, sdc,
constrained,
exceptions,
corners,
parasitics
===============  ======  =====================================================================================

With the pending list of commit a2899ad (this session's rows), ``signoff run signoff/lumut_fh.toml --only
clocks,electrical,slack -j 4`` on this build's database, from a clone of that commit whose ``build/flow`` is this
build's: clocks, electrical and slack OPEN, every failed item under a row; the rest of the run above is unchanged by
the pending list. (A run with ``--only`` is no sign-off.)

Project's own checks
--------------------

From the same ``make signoff``: 8 passed, 3 failed.

=========================  ======  ===========================================================================
Check                      Result  Figures
=========================  ======  ===========================================================================
``signoff-handoff``        pass    the views and their checks, the timing models against the netlist at SS, FF and
                                   TT among them
``signoff-run``            fail    the sign-off verdict above
``test-xcheck``            pass    no control output unknown after reset; the damaged RTL is caught
``signoff-scan``           pass    16 chains flushed on the final netlist
``signoff-final``          pass    SLVT 5.6% of 52,315 cells; utilization 49.7%; 3,446 hold buffers
``signoff-floorplan``      pass    outline, pins, macros and chains of the routed block
``signoff-reserved``       pass    no routed M7 shape on a reserved track
``signoff-gate-enables``   fail    20 paths from ``s_axis_tvalid`` to the ingress register's clock-gate enables, as
                                   in release 1.0
``signoff-coupling``       fail    review case R13: the reserved-track wires cost 3.65 ps of setup at SS and 0.2 ps
                                   of hold at FF on the worst paths; it fails on the negative slack without them
                                   (``r13_coupling.txt``)
``signoff-evidence``       pass    ``exit_evidence.txt``
``signoff-margins``        pass    ``margins.txt``
=========================  ======  ===========================================================================

``exit_evidence.txt`` still prints the build's absolute database path: the fix (cd1c898) came after this build's
checkout.
