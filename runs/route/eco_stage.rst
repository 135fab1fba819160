ECO stage: extraction, estimates and the shift-mode reset
=========================================================

The closing build (``signoff/closing_run.rst``, build B) failed routing, drc and lvs on markers that its own detailed
route had not reported, and its ECO stage took setup at SS from -156.7 ps to -332.4 ps. This record traces both to
their causes on that build's databases, and gives the changes of ``flow/eco.tcl``, ``flow/extract.tcl`` and
``flow/pdn.tcl`` that followed (commits bd538d3 and f60d81f). All runs below read build B's databases; none is a
sign-off run.

Missing minimum-area patches
----------------------------

Sign-off's routing check listed 47,259 markers on build B, 32,039 of them Min_Area on M2, and its drc check 30,997
V1.M2.EN.2 (enclosure of V1 by M2). The ECO stage's own detailed route had ended with no violation. Read from the
databases with ``write_def``:

================================================  ===================================
Database                                          ``RECT`` patches in the DEF's nets
================================================  ===================================
first detailed route of build B (two passes)      94,880
ECO stage's output, ``5_route.odb``               2,531
``6_final.def`` of build B                        483
full detailed route of an earlier build           96,027
================================================  ===================================

Net ``_00003_`` shows the difference: both routes stack VIA12 and VIA23 at (40.113, 185.175) um, and the first
route adds an M2 patch ``RECT ( -23 -9 0 9 )`` there, which the ECO's output lacks. Sign-off reported a Min_Area
marker on M2 at that point.

The ECO stage extracted parasitics (OpenRCX) in its own session, before its route and again before writing its
database. Two runs on the first route's database unrouted the 2,293 nets that lie wholly in a 40 x 40 um window and
routed them again with ``detailed_route`` on 4 threads:

=========================================  ======================================
Session                                    Violations at 20% of the first pass
=========================================  ======================================
``read_db``, then ``detailed_route``       462
``read_db``, ``extract_parasitics``, then  499,610
``detailed_route``
=========================================  ======================================

Extraction rewrites the wires of the database that it reads, and the router and the written database then lack the
patches. This was also the cause of the 1.6 million violations that an earlier version of the ECO stage met when it
rerouted only the changed nets. ``flow/extract.tcl`` now extracts in a session of its own, from the database as
written to disk, and writes no database; the ECO stage reads the SPEF that it writes.

Setup lost in the ECO stage
---------------------------

Build B's worst path at sign-off (``make return-path`` on its final database, slow corner) runs from bank 14's
``rd_out[145]`` through ``wire32192``, a BUFx2 that ``repair_design`` inserted in the ECO stage, driving 53.9 fF with a
219 ps slew, into an AO221x1 of 308.7 ps: slack -332.4 ps. The repair had read the SPEF of the routed wires, in which
a net that the repair makes has no parasitics (EST-0027, no wire load), so it sized its new buffers for no wire.

On build B's database, with the SPEF read and then the estimate source set to placement
(``est::set_parasitics_src placement``), the worst setup and hold stayed as extracted (-156.7 ps and -29.3 ps),
and the first buffers that ``repair_design`` inserted got Steiner estimates:

==========  ========================  ==========================  =====================
Buffer      Without the estimates     With the estimates          Estimated wire
==========  ========================  ==========================  =====================
wire32032   BUFx2, 0.0 fF of wire     BUFx6f                      11.0 fF
wire32033   BUFx2, 0.0 fF             BUFx12f                     20.7 fF
wire32034   BUFx2, 0.0 fF             BUFx6f                      9.5 fF
wire32035   BUFx2, 0.0 fF             BUFx16f                     22.3 fF
==========  ========================  ==========================  =====================

A ``global_route`` estimate was tried first and refused (EST-0005: no global route in the ECO's session). With
the estimates, the setup repair began to remove buffers, and the open incremental global route then stopped the
stage (GRT-0703, no segment connects to the pin); the setup repair now neither removes nor inserts buffers, as the
closing build's repair had inserted none.

The run of the new ECO stage on build B's first route (``make eco`` on 7 threads in a copy of build B):

=====================================  ==============================================================
Step                                   Figures
=====================================  ==============================================================
Before, extracted                      setup -156.7 ps SS, +62.8 ps FF; hold -82.4 ps SS, -77.6 ps FF
                                       (with the shift-mode bound on ``core_rst_n``, below)
``repair_design``                      294 slew and 1 capacitance violations; 276 buffers on 292 nets
``repair_timing -setup``               486 cells resized (360 to a faster threshold voltage), 12 cloned,
                                       57 pin swaps; -66.8 ps left on 23 endpoints on the repair's own
                                       parasitics, worst at ``u_parser.u_msg_queue.head_valid``
``repair_timing -hold``                138 hold buffers, +8.0 ps, the margin
Legalization                           1,040 cells new, moved or resized; 2,241 nets changed
=====================================  ==============================================================

Shift-mode reset
----------------

In shift mode sign-off times ``core_rst_n`` as an input on ``core_clk`` with a minimum delay of zero at the mean
register clock arrival; build B missed removal at the synchronizer's ``RESETN`` pins by 81.8 ps at SS and hold at
``u_reset_sync.spread_n[0]`` by 40.8 ps at FF. The functional constraints, which the repairs read, false-path hold
from this port, so no repair had seen these checks. The ECO stage now sets that minimum delay and removes the hold
exception before it times and repairs; its "before" figures include the two checks (hold -82.4 ps at SS).

Power grid
----------

Build B's drop at SS was 4.71% on VDD, worst at (2.565, 156.87) um at the west edge, 52 um from the nearest VDD bump
column, where the current spreads along M8 alone, and 4.51% on VSS at the clock root (110.052, 156.6) um. A copy of
build B's final database with every M8 and M9 strap widened to 1.8 um on the same centre (the deck's maximum width
is 2 um), read by ``signoff run --only ir``, gave 4.08% on VDD and 4.05% on VSS: the lateral part falls, and the
rest, around the clock root buffers and the west-edge port and clock buffers, lies below M8. ``flow/pdn.tcl`` now
draws both layers at 1.8 um; the limit of 3% is not reached by this change alone.

Return path and the SRAM clock
------------------------------

On build B's worst path above, the clock reaches bank 14's macro at 532.3 ps and the capturing register
``u_book.match_word[145]`` at 466.0 ps (1,319.3 - 853.3), so the launch is 66 ps late against the capture. The
clock-tree stage hangs each SRAM clock pin on the tap that brings its placement estimate nearest the registers'
median arrival; its estimates put the SRAM pins -3.6 to +51.6 ps from the register mean at SS, and the routed block
reads them later still. An SRAM clock ahead of the registers would help the return stage and the hold at the macro
inputs, and cost the request and write stages, which have about 400 ps of slack. It has not been tried.

A trial of an earlier SRAM clock, at the clock-tree stage only: the same stage on build B's placement, with the SRAM
pins' target 60 ps ahead of the registers' median (3 threads, placement estimates). The SRAM pins came out -59.4 to
+58.3 ps from the register mean at SS (build B: -3.5 to +51.6 ps), since some pins found no earlier tap within
reach; the repair needed 1,929 hold buffers (build B: 2,257) and left setup at -56.9 ps at SS (build B: -62.9 ps).
The change was not kept: the late pins, which bound the return stage, stayed late.

A trial of moving each port's buffer to its pin in the ECO stage, before its repair, on build B's first route
(3 threads): 58 buffers moved, 1,106 cells changed, the route clean after six passes. The nets behind the moved
buffers kept their extracted parasitics, which the move had made stale, so the repair did not buffer them; after
the route the slew at ``scan_out_buffer_0/A`` was 1,088.6 ps and setup -293.1 ps at SS. The change was not kept; the
timing model's error at ``evt_valid`` was mended in the model instead (output pins without capacitance).
