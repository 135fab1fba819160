Stitch slew, a stray synchronizer leaf and the event queue's spread
===================================================================

Sign-off of the third closing build (``signoff/closing_run4.rst``) found one pin over the 320 ps slew limit at SS
and one clock pin over the 60 ps clock-slew limit at TT::

  u_book.u_event_queue.entries[986]$_DFF_P_/SI    0.320000    0.335040   -0.015040 (VIOLATED)
  register  u_regs.u_request_sync.meta$_DFF_P_/CLK  0.060839 (TT)

Both are mended at the clock tree and the global route here, ahead of the first detailed route. The runs below
start from a copy of that build's database and rerun only the stages whose scripts changed, with
``make global_route NUM_CORES=3``. Slews at the global route were read on its parasitic estimates at SS, TT and FF
(the TT corner added for the probe only), and sign-off figures come from that build's own reports.

Stitch into entries[986]
------------------------

The net runs from ``entries[276]`` QN at (387.5, 164.8) um to ``entries[986]`` SI at (386.3, 66.8) um, 98 um, and
also feeds a NOR2 beside its driver. The route is one M5 run of 92.6 um with short M2 to M4 stubs. Its driver is the
x1 QN of an SDFH flop.

The long stitch came from the reorder after the tree. ``flow/post_cts.tcl`` ranked each chain's clock leaves by the
mean position of their flops. Each chain runs up the west half of its strip and down the east half, so a leaf that
the stitch met on both ways landed in the middle of the chain, far from both halves. On that build the stitch
distance (QN to SI, through buffers) was 27,787 um after placement and 95,967 um after the tree, with 392 stitches
over 60 um against 25.

The 335 ps survived the repair at the global route for two reasons. The net is 98 um long, under the repair's
120 um bound. The estimate at the global route read 245.5 ps at SS with 18.6 fF on the net, while sign-off's SPEF
gave 22.7 fF (4.8 fF to ground and 19.0 fF of coupling to its M5 neighbours) and 2.1 kohm. With the slew margin of
10% the repair only acts above 288 ps, and on this net the estimate was 27% short of extraction. In that build 212
SI pins were estimated over 200 ps at SS, the worst at 287.1 ps.

Fixes
~~~~~

1. ``flow/post_cts.tcl`` keeps the flops of a leaf together but takes the leaves in the order in which the first
   stitch met them, and walks the flops of each leaf from the one nearest the last flop taken. The leaf changes
   between neighbours stay at 1,975 (7,460 before any reorder). The scan-out buffer moves to the new last flop.
2. A stitch still over 45 um gets a BUFx4 at the QN pin, and one more every 80 um of its length, before hold
   repair, which then sees them.

After fixes 1 and 2 the worst SI pins at SS are short stitches on a QN net whose functional load lies 93 to 119 um
away: ``u_regs.counter[187]`` SI reads 282.4 ps, 1.4 um from ``u_book.request[25]``, whose QN net also reaches an
INVx1 118 um off. Such a net is under the repair's 120 um bound too.

Synchronizer clock pin
----------------------

``u_regs.u_request_sync.meta`` hung on ``net21605``, a branch net driven by ``wire21606``, a BUFx16f that the tree
builder's net repair placed at (110.5, 73.6) um. The net also drives four BUFx12 leaf buffers, one of them at
(167.3, 4.2) um, and carries 24.7 fF of wire. The register sat at (125.5, 15.0) um, 74.4 um from the driver, and the
stray-register step found no leaf within its 30 um reach::

  Clock tree: u_regs.u_request_sync.meta$_DFF_P_ stays 74.4 um from its branch driver, no leaf within 30 um
  Clock tree: u_regs.u_request_sync.q$_DFF_P_ stays 62.2 um from its branch driver, no leaf within 30 um

``flow/post_cts.tcl`` now gives such a register a BUFx4 beside it as a leaf of its own. Both synchronizer flops got
one. Meta was also the latest register of the tree, so the spread of core_clk at SS after repair fell from 99.6 to
77.2 ps (latest arrival 607.1 to 584.7 ps, mean unchanged at 520.7 ps).

After the tree, the next clock pins at TT on the global route's estimates are the write-data copies of channel 0,
``u_book.gen_write_channel[0].gen_copy.copy[*]``, at 57.0 ps, and 16 pins are at or over 55 ps. The estimate reads
high on clock pins: on the third closing build it gave 56.4 ps for ``copy[160]``, which sign-off read at 48.6 ps, and
83.4 ps for meta against 60.8 ps.

Results
-------

Global-route estimates, SS unless marked. "Before" is the third closing build's own ``5_1_grt.odb``; "after" is the
run with fixes 1 and 2 (clock tree and global route rerun).

=========================================  ====================  ====================
Figure                                     Before                After
=========================================  ====================  ====================
Stitch distance after the tree             95,967 um             42,471 um
Stitches over 60 um after the tree         392                   36
Stitches buffered at the tree              0                     37 (50 BUFx4)
entries[986] SI, SS / TT / FF              245.5 / 166.8 /       41.8 / 28.4 / 21.6 ps
                                           126.3 ps
SI pins over 200 ps                        212                   66
Worst SI pin                               287.1 ps              282.4 ps
meta CLK, SS / TT / FF                     86.9 / 83.4 / 82.5 ps 16.6 / 11.8 / 9.8 ps
Worst other clock pin at TT                56.4 ps               57.0 ps
Slew and capacitance violators, SS/TT/FF   none                  none
Global route wire (first pass), overflow   1,385,117 um, 0       1,327,406 um, 0
Hold buffers after the tree                2,333 (675 scan)      2,830 (1,131 scan)
Setup WNS / TNS at global route            -38.8 / -626.6 ps     -39.2 / -677.9 ps
Hold WNS at global route, SS / FF          -0.3 / -17.5 ps       -8.9 / -19.6 ps
=========================================  ====================  ====================

The scan flush (``scripts/scan_flush.sh``) passed on a netlist written from the after run's ``5_1_grt.odb`` with
its ``scan_chains_cts.tsv``: 16 chains, 0 of 64 bits wrong in each.

The shorter stitches cost hold buffers. On the chains of the earlier order, the 1,975 stitches between leaves
carried 661 hold buffers and the same-leaf stitches 2; here the stitches between leaves carry 1,114. The long
wires of the earlier order delayed the shift data, and a short stitch from an early leaf into a late one needs a
buffer instead. Hold is repaired by the ECO stage.

Event queue spread
------------------

On the third closing build's routed block the queue's 1,643 cells lie at x = 352.0 to 387.1 um and
y = 27.5 to 312.9 um, and its 1,504 entry flops in a column at x = 382.3 to 387.1 um over the same height. The
fence of ``flow/floorplan.tcl`` covers the whole strip (351.9 to 387.0 um by 7.6 to 357.5 um), but it does not
cause the spread. The queue has no output register: ``evt_data`` is the entry under the read pointer, so the eight
flops of a bit and their read multiplexer are placed beside that bit's pin. ``flow/pins.tcl`` spreads the 194 east
pins over 90% of the edge, and the ``evt_data`` pins lie at y = 23.8 to 344.7 um. The source of each bit, the book's
``event_data`` register (188 flops at x = 221.9 to 361.7 um, y = 60.5 to 258.9 um), lies in a narrower band.

The spread costs little wire, because each bit's entries lie on the way from its source to its pin. Summed over
the 188 bits, the vertical run from ``event_data`` through the entries to the pin is 7,798 um, against 7,476 um for
straight runs. Routed wire of the entries' nets on that build: 18,109 um on the 1,504 QN nets, 29,728 um from
``event_data`` through buffers to the entries' D pins, 1,128 um on the ``evt_data`` port nets and 3,337 um on the
128 clock nets of the entries' gates.

A trial fenced the queue into y = 60 to 260 um, the band of ``event_data``, and ran the floorplan and the global
placement in a work folder of its own (``make global_place NUM_CORES=1``). Half-perimeter wire at global
placement:

=========================================  ====================  ====================
Figure                                     Fence over the strip  Fence at y = 60 to
                                           (third closing build)  260 um (trial)
=========================================  ====================  ====================
Queue cells, bounding box                  352.0 to 385.6 by     352.0 to 385.6 by
                                           28.1 to 312.5 um      61.0 to 258.8 um
Entry flops, bounding box                  382.3 to 385.6 by     358.5 to 385.6 by
                                           28.1 to 312.5 um      61.0 to 258.8 um
Nets at the entries' D pins (188)          590 um                653 um
Nets at the entries' QN pins (1,504)       6,911 um              6,685 um
evt_data port nets (192)                   1,095 um              1,297 um
Every net with a queue cell pin            12,602 um             11,884 um
Every net of the block                     1,071,695 um          1,062,826 um
=========================================  ====================  ====================

The entries' own nets and the port nets together changed from 8,596 to 8,635 um. The queue's other nets (read
pointer, gate enables) gave the 718 um that the tighter fence saved, 0.07% of the block's wire. It lengthens the
port nets, whose output budget is the tight side of the queue, so the fence was not changed.

Not done
--------

- The QN nets with a far functional load were not mended. A trial in ``flow/global_route.tcl`` put a BUFx4 at every
  SDFH QN pin whose net spans more than 60 um (230 nets) after ``global_route -start_incremental``; the following
  ``repair_design`` stopped with EST-0104 (inconsistent parasitics state), with and without a new
  ``estimate_parasitics -global_routing`` ahead of it, so the trial was dropped. Such buffers belong at the tree
  stage, next to the stitch buffers, where no incremental route is open.
- No detailed route, ECO or sign-off ran on these changes, so the extracted slews are not known. The estimate read
  27% under extraction on the entries[986] stitch; SI pins above about 250 ps on the estimate remain at risk.
- The tightened fence was judged at global placement only, not through the tree or the route.
