Release 1.0: sign-off from a clean checkout
===========================================

Run
---

``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of commit f60d81f, with an empty
``build/``, started at 21:13 UTC on 24 December 2026. This one command ran the flow from synthesis to GDS, the
hand-off views and their checks, ``signoff run signoff/lumut_fh.toml`` on every check group in both modes, and the
project's own checks of the routed block. It is the run that release 1.0 names. The RTL is that of commit 1e9d66f.

Stage by stage
--------------

Figures from the stage logs of this run. Slack is at the slow corner (SS) and the fast corner (FF) on the stage's
own parasitics: placement estimates after the tree, global-route estimates after global routing, and OpenRCX
extraction of the routed wires in the ECO stage.

===============================  ===========================================================================
Stage                            Figures
===============================  ===========================================================================
Synthesis to placement           synth 65 s; floorplan 53 s, with 1,435 VDD and 1,512 VSS stacks from M5 to
                                 the 1.8 um M8 straps; global placement 360 s; placement 93 s
Clock tree, 564 s                core_clk insertion 545.7 ps, spread 134.2 ps at SS; 339.9 ps, 114.8 ps at FF;
                                 ahb_hclk 177.2 ps, 14.2 ps at SS; SRAM clock pins +2.7 to +32.3 ps from the
                                 register mean at SS. 1,908 padding buffers. 2,373 hold buffers (808 on scan
                                 paths, 1,565 on functional paths). After repair: setup -2.4 ps SS, hold
                                 +10.2 ps SS and +8.9 ps FF.
Global route, 511 s              no overflow after 11 extra passes; setup -133.9 ps SS, hold -25.2 ps SS and
                                 -46.2 ps FF on global-route parasitics
Detailed route, 2,202 s          two passes, 3,957 violations left for the ECO stage's route; 1,606,869 um
ECO repair                       before, extracted in a session of its own: setup -192.6 ps (TNS -11,704 ps)
                                 SS and +27.7 ps FF, hold -44.6 ps SS and -48.4 ps FF with the shift-mode bound
                                 on ``core_rst_n``; 177 slew violations. ``repair_design``: 177 buffers on 176
                                 nets, 6 cells resized. ``repair_timing -setup`` (no buffering): 293 cells
                                 resized (215 to a faster threshold voltage), 4 cloned, 37 pin swaps, -22.3 ps
                                 left on 6 endpoints on the repair's own parasitics. Hold: 112 hold buffers,
                                 -10.2 ps left at a bank's write-data pin (RSZ-0064).
ECO route, 3,771 s in all        951 cells new or changed, 2,086 nets changed; route of every signal net from
                                 the guides: 30,250 violations after the first pass, none after the eighth;
                                 1,613,919 um, 708,009 vias, M6 405,073 um, M7 18,504 um. After, extracted from
                                 the written database: setup -220.6 ps (TNS -6,692 ps) SS and +0.1 ps FF, hold
                                 +10.2 ps SS and -12.3 ps FF; 2,875 hold buffers.
Fill, final report, GDS          342 s
===============================  ===========================================================================

The ECO's setup repair read -22.3 ps on its own parasitics and the route gave -220.6 ps. The worst path after it runs
from bank 1's ``rd_out[42]`` through ``wire31931``, a BUFx12f of the ECO's ``repair_design`` that drives 60.3 fF, to an
AO221x1 whose input slew is 745.7 ps and whose delay is 400.8 ps; the bank's clock arrives 85.4 ps after that of the
capturing register (603.0 against 517.6 ps). The Steiner estimates of the repair fell well short of the routed wire on
such long nets, and the SRAM clock pins came out later than the tree's estimates put them.

Sign-off run
------------

``signoff run signoff/lumut_fh.toml --record -j 8`` (signoff 1.6d) within that ``make signoff``, recorded in
``runs/signoff.csv``. Verdict: **SIGNOFF FAIL**, 20 checks passed; failed: routing, drc, lvs, slack, electrical; open:
ir, clocks (their every failed item is on the pending list). The release commit's pending list still held the
closing build's rows for routing, drc, lvs, capacitance and shift-mode removal, which this build no longer fails; the
command fails a row under which nothing fails, and those five rows are what fail routing, drc and lvs here. One slack
item, the output budget of ``evt_data``, had no row.

===============  ======  =====================================================================================
Check            Result  Figures
===============  ======  =====================================================================================
bench            pass    16 of 16 runs; feed 102.03 Gb/s, backpressure 0, lookup latency 6 cycles
coverage         pass    97.87% of lines, 96.85% of branches, no exclusion
mutants          pass    96.7% of all, 100% of control mutants (survivor 30 as before)
gatesim          pass    24 of 24 runs on the synthesized and final netlists, from three random starts and all ones
equiv, rtl       pass    9,401 registers and 228 outputs proved equal to the synthesized netlist
structure,       pass    crossings under the four entries of the configuration
crossings
power            pass    160.2 mW at SS on the workload run
routing          rows    0 opens, 0 shorts, 0 rule violations; only the stale pending row fails
drc              rows    258 rules, no marker; no wire, via or pin of the database missing from the GDS; only the
                         two stale pending rows fail
lvs              rows    only the stale pending row fails
ir               open    3.99% on VDD, 4.25% on VSS (limit 3%)
slack            fail    setup -220.6 ps SS, -79.3 ps TT, -3.0 ps FF in func (185 endpoints at SS); hold -9.8 ps
                         FF (3 endpoints, a bank's write data) in both modes; output budget of ``evt_data[24]``
                         -19.9 ps at SS (19 outputs); no removal or hold miss on ``core_rst_n`` in shift mode
clocks           open    port skew 75.4 ps at SS against 42.7 ps (134 of 1,661 port registers), clock-pin slew
                         70.4 ps at TT against 60 ps (2 pins)
electrical       fail    138 pins over the slew limit at SS (worst 835.7 ps); no capacitance miss
===============  ======  =====================================================================================

``signoff run signoff/lumut_fh.toml -j 8`` of commit 1577142's checkout (its pending list brought to this build,
its ``runs/signoff.csv`` recorded by the run above), on this build's ``1_2_yosys.v``, ``6_final.odb`` and
``6_final.gds``, ended in **SIGNOFF OPEN**: 24 checks passed, routing, drc and lvs among them, and ir, slack, clocks
and electrical open, every failed item on the pending list.

The lock check was not applicable in this run, since the clone had no lock folder beside it; ``make test`` compares
the lock in the project's own checkout.

Own checks
----------

``make signoff`` ended "sign-off checks: 7 passed, 3 failed":

========================  ======  ==========================================================================
Check                     Result  Figures
========================  ======  ==========================================================================
signoff-handoff           fail    every view written; SDC and budget checks 0 beyond 0.5 ps; LEF and damaged
                                  copies pass; the timing models miss by 30.4 to 38.4 ps at ``evt_valid`` and
                                  ``s_axis_tready`` (slow), and by 6.4 to 8.4 ps at two AHB outputs, the output
                                  pins' capacitance counted twice; with commit e41337f the same views pass
                                  at SS, FF and TT (30 slacks each, none beyond 5 ps)
signoff-run               fail    SIGNOFF FAIL, above
test-xcheck               pass    no control output unknown after reset (Icarus, four-state)
signoff-scan              pass    16 chains flushed on the final netlist
signoff-final             pass    SLVT 5.3% of 51,394 cells; utilization 49.7% after repair; 2,875 hold buffers
signoff-floorplan         pass    outline, pins and their order, macros, reserved-track blockages, chains
signoff-reserved          pass    3,309 signal shapes on M7, none on a reserved track
signoff-coupling          fail    R13: the reserved-track wires cost 1.5 ps of setup at SS and 6.1 ps of hold at
                                  FF on the worst paths; the check fails on the negative base slack
signoff-evidence          pass    ``runs/signoff/exit_evidence.txt``
signoff-margins           pass    ``runs/signoff/margins.txt``
========================  ======  ==========================================================================
