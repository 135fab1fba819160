Repair at global route, the ECO's route, hold mend and stray clock registers
============================================================================

The release 1.0 build (``signoff/release_run.rst``, commit f60d81f) missed setup by 220.6 ps at SS. This record reads
its logs and databases for the causes, and gives the changes of commits 4188ed8 and d8c4c27, a trial of the ECO stage
on the release build's first route, the closing build of this session (``signoff/closing_run2.rst``) and a second
ECO trial. Thread counts: the closing build ran at 12 threads; the trials at 6, on a machine that the closing build
shared, so their run times are not comparable.

Causes read on the release build
--------------------------------

Setup at SS by stage, from the release build's logs (``flow/timing_summary.tcl`` lines)::

  After repair: slow setup WNS    -2.38 ps   (after the tree, placement parasitics)
  Global route: slow setup WNS  -133.92 ps   (global-route parasitics, no repair)
  ECO before: slow setup WNS  -192.56 ps     (extracted from the first detailed route)
  ECO after: slow setup WNS  -220.61 ps      (extracted from the ECO's route)

- No repair ran between the tree and the first detailed route. The worst net at global route, from bank 5's
  ``rd_out[151]`` to a BUFx2 125 um away, carried 49 fF; the placement estimate had 22 fF. The banks of columns 1, 2, 4
  and 5 send their read words across a bank column on M5 and M6 to the spine (x = 200 to 261 um), which the
  placement estimate does not see.
- The ECO's setup repair ended at -22.3 ps on its own estimates and the route gave -220.6 ps. Its worst net,
  ``net31930`` from the ECO's BUFx12f ``wire31931``, ran 330 um (M2 32, M3 85, M4 82, M5 83, M6 49 um, 154 vias) for
  129 um between its pins: 60 fF and 9.7 kohm in sign-off's SPEF, 745.7 ps of slew at its load. The ECO had routed
  the changed nets by an incremental global route in the capacity that the other nets left. A net of the first
  route on the same path, ``net27067``, ran 125 um, mostly on M5 and M6, with 20 vias.
- Hold at FF stopped at -10.2 ps on bank 9's ``wd_in[207]`` (RSZ-0064): its inverter drives six banks' pins, and a
  buffer at the driver would delay them all.
- ``u_book.u_event_queue.count[1]`` hung on a level-4 tree net 116.7 um from its BUFx12, beside eight buffers; its
  clock pin saw 70.4 ps of slew at TT (limit 60).

Changes
-------

Commit 4188ed8:

- ``flow/global_route.tcl`` repairs slew, setup and hold on global-route parasitics, with the changed nets routed by
  an incremental global route, then routes every net globally again.
- ``flow/eco.tcl`` routes every net globally again, in place of the incremental global route of the changed nets.
- ``flow/eco.tcl`` puts an HB1 delay cell in front of each hold endpoint that the repair left under its margin,
  where the pin's setup slack at SS is at least 60 ps (``mend_hold``).
- ``flow/post_cts.tcl`` moves a register that the tree builder left on a branch net more than 60 um from its driver
  to the nearest leaf net of the same clock within 30 um (``rehang_stray_registers``).

Commit d8c4c27 lets the ECO's setup repair insert buffers again; only buffer removal had stopped the stage
(GRT-0703), and only with an incremental route open.

Trial 1: the ECO of 4188ed8 on the release build's first route
--------------------------------------------------------------

A copy of the release build through the first detailed route, and ``make eco NUM_CORES=6`` with the ECO of 4188ed8
(before d8c4c27, so no buffer insertion in its setup repair). Both ECOs start from the same database and the same
extracted parasitics:

==============================================  ==========================  ==========================
ECO stage                                       Release (incremental GR)    Trial 1 (fresh global
                                                                            route)
==============================================  ==========================  ==========================
Setup at SS before                              -192.56 ps, -11,703.7       -192.56 ps, -11,703.7
Setup repair's own figure                       -22.3 ps                    -22.3 ps
Delay cells put in by ``mend_hold``             none (no such step)         2 (``wd_in[207]``, ``wd_in[236]``
                                                                            of bank 9)
Setup at SS after the route                     -220.61 ps, TNS -6,692.1    -178.35 ps, TNS -12,272.9
Hold at SS after                                +10.17 ps                   -8.68 ps
Hold at FF after                                -12.26 ps                   -16.92 ps
Hold buffers                                    2,875                       2,877
Routed wire length                              1,613,919 um                1,619,326 um
==============================================  ==========================  ==========================

The fresh route took 42 ps off the worst path and doubled the total. Its worst path runs from ``read_select[6]``
through the inverter ``_38483_``, which now drives 52.4 fF and gives a BUFx2 on its net 251.5 ps; the repair had
judged that net on the first route's parasitics. Routing every net again moves the untouched nets too, so the
extracted parasitics that the repair worked on no longer hold for them, and the worst new hold misses at FF lie on
the parser's message-queue entries (``entries[524]``, ``entries[293]``). That is the likely cause of the lost total
and hold, and of a route no better matched to the repair than the release's; it was not traced net by net.

The closing build
-----------------

The closing build of this session (``signoff/closing_run2.rst``) ran the flow of 4188ed8 from the clock tree on,
and the ECO of d8c4c27 (the build's checkout was at 8f84df9, which has the same flow files). Its global-route
stage, from the log::

  Global route before repair: slow setup WNS  -185.90 ps  TNS  -6695.07 ps
  Global route before repair: fast hold  WNS   -38.29 ps  TNS  -1962.20 ps
  (setup repair: final -90.288 ps, u_book.match_word[151])
  Global route: 1238 cells added by the repair, 892 hold buffers
  Global route: slow setup WNS  -110.15 ps  TNS  -2878.50 ps
  Global route: fast hold  WNS   -14.76 ps  TNS    -91.12 ps

The repair on global-route parasitics took the stage from -185.9 to -90.3 ps on its incremental routes, and the
fresh global route after it read -110.2 ps. It stopped on the return stage: on ``match_word[177]`` bank 4's clock
arrives at 643.7 ps and the capturing register's at 558.1 ps, so the launch is 85.6 ps late; the bank hangs, through
``clock_late_43_*``, on ``max_length29049``, a long-wire buffer that the tree builder's repair put on a branch.
The stage took 2,243 s, against 511 s without the repair in the release build.

The first detailed route then read -185.54 ps at SS (the release build: -192.56 ps), so the repair at global route
gained 7 ps of worst slack and 2,437 ps of total there. The ECO's setup repair ended at -77.2 ps on
``match_word[133]``, with and without buffer insertion (45 buffers inserted with it; the total went from -235.6 to
-206.1 ps over the endpoints it worked on).

After the ECO's route the build read -160.2 ps at SS (TNS -7,494 ps), hold +4.5 ps SS and -6.7 ps FF, with 3,446
hold buffers; sign-off read the same setup (``signoff/closing_run2.rst``).

Trial 2: an ECO that keeps the wires it does not change
-------------------------------------------------------

The same copy of the release build's first route, and ``make eco NUM_CORES=6`` with the ECO of d8c4c27 changed in a
scratch checkout only: the incremental global route opened again before the repair, wires taken off only the nets
whose pins changed or moved (1,298 nets), ``global_route -end_incremental`` for them, then the detailed route, which
also mends the first route's own violations. Estimates from global routes for the changed nets
(``est::set_parasitics_src global_routing``) stopped the repair at once with RSZ-0074 ("Failed to build tree from
global routes for pin 'wire28985/Y' ... found route to 1 pins, expected 31"), since the session had no global routes
of its own for the unchanged nets; the trial ran with Steiner estimates instead.

==============================  ==========================  ==========================  ==========================
ECO on the release first route  Release: incremental        Trial 1: every net routed   Trial 2: changed nets
                                route, every net rerouted   afresh                      rerouted only
==============================  ==========================  ==========================  ==========================
Setup repair's own figure       -22.3 ps                    -22.3 ps                    -17.5 ps
Setup at SS after               -220.61 ps, TNS -6,692.1    -178.35 ps, TNS -12,272.9   -199.84 ps, TNS -6,206.4
Hold at SS / FF after           +10.17 / -12.26 ps          -8.68 / -16.92 ps           +7.93 / -5.32 ps
Hold buffers                    2,875                       2,877                       2,892
==============================  ==========================  ==========================  ==========================

Keeping the untouched nets' wires held the total and the hold, but the worst path still lost 180 ps between the
repair and the route. The parasitics of the nets that the repair makes are what it misjudges, in every variant:
Steiner estimates for new nets over bank columns and the spine fall far short of their routes. The trial's ECO was
not committed.

Not run or not checked
----------------------

- An ECO whose repair sees routed estimates for the nets it makes: a global route of the changed nets inside the
  repair needs global routes for all nets in the session (RSZ-0074 above), for example by a global route of the
  whole block first.
- The repair at global route without its hold repair. It put in 892 hold buffers, which the ECO then had to live
  with; which of them the route still needs was not traced.
