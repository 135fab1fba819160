First sign-off run on the routed block
======================================

Run
---

``signoff run signoff/lumut_fh.toml -j 8 --record`` (signoff 1.6d) on the routed block of commit b8c0080: the clock
tree of ``runs/route/clock_tree.rst``, detailed route with no violation in 3,284 s, fill and GDS from ``make final``.
The RTL was that of the freeze (0e3791c). Verdict: **SIGNOFF FAIL**, 17 checks passed, 11 failed or could not run.

=============  ==========  ===================================================================================
Check          Result      What the run said, and the cause found
=============  ==========  ===================================================================================
lock, design,  pass        bench 16 of 16 runs, coverage 3 of 3 items, mutants 2 of 2 (survivor 30, listed)
bench,
coverage,
mutants
size           pass        34,721 cells in the final netlist, of 100,000 planned
placement,     pass        drc 3 of 3 items in 1,051 s; lvs 7 of 7 (ASAP7 has no LVS deck: metal and vias traced
grid, macros,              to the cells' pins); routing 6 of 6
routing, drc,
lvs
corners, sdc,  pass
constrained,
exceptions,
goals
equiv, rtl,    error       Yosys could not read the final netlist: it cannot add cell ``clock_late_0_0``, since a
structure,                 signal with the same name was already created. The clock-tree scripts had named
crossings,                 2,444 buffers and their output nets alike (``clock_pad_*``, ``clock_late_*``,
power, ir                  ``clock_sram_*``, ``clock_trunk_*``).
parasitics     fail        2,330 of 55,921 loaded nets had no or partial parasitics: SPEF nodes ``NAME:N`` of those
                           nets were read as pins of the instance ``NAME`` (STA-1652, pin ``clock_pad_1333:19``
                           not found).
gatesim        fail        the final netlist as above; on the synthesized netlist every run failed from random
                           start ``seed2``: ``event taken while none is expected`` in core cycle 1, before the
                           core domain had seen the reset.
slack          fail        setup -260.3 ps at SS in func mode (567 endpoints), from ``u_book.write_data`` to
                           ``u_book.event_data`` and to the banks' ``wd_in`` over long nets of undersized repair
                           buffers; hold -54.0 ps (SS) and -46.3 ps (FF) from ``scan_in[0]`` straight into an SI
                           pin.
electrical     fail        553 pins over the slew limit at SS, worst 1.058 ns at the ``SE`` pins of the event
                           gate's clones: one BUFx24 drove 64 loads over 82 fF of wire on the lower layers, a
                           net that no repair saw on global-route or routed parasitics. 5 scan inputs reached an
                           SI pin with no buffer.
clocks         fail        clock-pin slew 130.3 ps at TT (limit 60) at ``u_book.write_request[12]/CLK``, 2 pins;
                           not traced, since the net may be one of those without parasitics.
=============  ==========  ===================================================================================

What followed
-------------

- Net names: the tree scripts give nets a ``_net`` suffix, and the ECO stage renames any net that shares its
  instance's name (commit a73757d).
- Gatesim from a random start: the interface specification (section Resets) lets ``evt_valid`` be high until the
  second cycle in which the core domain is in reset. The bench counts such power-on events instead of checking
  them; gatesim on the synthesized netlist then passed 12 of 12 runs (commit 1af26fe).
- Slew, setup and hold on the routed wires: the ECO stage ``flow/eco.tcl`` (below).
- Setup from ``evt_ready``: the event queue no longer has an output register (commit 1af26fe).

ECO trial on this routed block
------------------------------

``flow/eco.tcl`` run on this run's ``5_3_fillcell.odb`` with 6 threads, on parasitics that OpenRCX extracted from the
routed wires (``ECO before`` and the repair tables of its log):

==========================  ======================  ===================================================
Figure                      Before                  After repair, before routing again
==========================  ======================  ===================================================
Setup WNS, TNS at SS        -259.0 ps, -25,192 ps   -48.5 ps, 130 endpoints (worst: ``evt_data`` of the
                                                    event queue)
Hold WNS at SS, FF          -58.1 ps, -44.6 ps      -8.5 ps left within the 8 ps margin (``wd_in[9]`` of
                                                    bank 9)
Slew violations             226 nets                0 (220 buffers, 7 resized)
Cells added                                         819, of which 580 hold buffers
==========================  ======================  ===================================================

The first version then unwired only the 1,629 nets whose pins had changed or moved and called ``detailed_route``.
The router read the untouched nets' old wires as obstacles and routed every net again over them: 1,614,531
violations at 30% of its first pass, against 23,854 at the end of the block's own first pass. It was stopped. The
ECO stage now takes the wires off every signal net and routes from the global-route guides, renewed for the changed
nets (commit 906c2b1). That version was tried on this database with 4 threads and stopped at 30% of the route's
first pass, with 7,989 violations against 7,573 at the same point of the block's own first route.
