Clock delay of the write copies
===============================

Each shared channel has a copy of the write register (``u_book.gen_write_channel[c].gen_copy.copy``, 256 flops
behind the clock gate ``u_copy_gate``) placed beside its channel's macros, which take their write data from it. The
copy's outputs reach the macros' ``wd_in`` pins over little wire, and the macros need about 63 ps of hold at FF, so
the hold repair after the tree paid that requirement bit by bit in delay cells. In the third closing build (run
record "Closing build of 25 December, third: the return tree along the floorplan") the two copies took 266 of the
2,333 hold buffers of the clock-tree stage and 416 of the 3,128 in the routed block, and hold still missed by 2.2 ps
at FF on channel B's ``copy[203]`` to bank 12's ``wd_in[203]``.

Fix
---

The copy is now launched later than its macros' clock. ``flow/copy_clock.tcl``, sourced from ``flow/post_cts.tcl``
after the SRAM clock pins are hung on the tree and before the tree is legalized and judged, puts BUFx2 pads in front
of the clock pin of each leaf of the two copy gates (35 and 33 clones, and the two gates themselves). Each leaf takes
as many pads as its worst ``wd_in`` hold needs to reach 25 ps, at about 10 ps a pad at FF, as far as three limits
allow:

- the worst ``wd_in`` setup of the leaf at SS keeps 40 ps, at about 17 ps a pad;
- the hold of the leaf's D pins keeps the repair margin of 10 ps, so the update paths into the copy take no new
  hold buffers;
- the hold of the leaf's enable pin keeps 10 ps (it had 190 ps or more throughout).

Three rounds measure the slacks again after each. This is useful skew, not a timing exception: the pads are cells of
the clock tree, the SDC is unchanged and every check is timed with them at both corners. The same delay gives the
paths from the update unit into the copy (``u_update`` and the ``write_data`` forward) more setup at SS, and takes it
from the copy's paths to its macros.

Clock-tree stage
----------------

The clock-tree stage ran again with ``make orfs-do-4_1_cts orfs-do-4_cts NUM_CORES=3`` in a copy of the third
closing build's work folder, from its placement (``3_place.odb``, unchanged). ``make cts`` would have run the whole
flow again, since the stamps of the copied folder name the inputs by absolute path. The copy and macro figures come
from the stage's database, timed on placement parasitics with the stage's clock wire model (M5), after repair. The
script's own lines below are before repair. Copy 0 is channel A's, copy 2 channel B's.

::

  Copy clock before: copy 0, wd_in hold  -30.8 setup   56.0, D hold   17.8 setup  -33.1, SI hold  -27.8, enable hold  241.4 ps
  Copy clock before: copy 2, wd_in hold  -45.0 setup  140.5, D hold   17.9 setup  -25.7, SI hold  -21.5, enable hold  313.5 ps
  Copy clock: round 1, 125 pads, 125 in all on 70 leaves
  Copy clock: round 2, 27 pads, 152 in all on 70 leaves
  Copy clock: round 3, 0 pads, 152 in all on 70 leaves
  Copy clock after: copy 0, wd_in hold  -20.9 setup   66.1, D hold   10.0 setup    1.3, SI hold  -90.7, enable hold  194.5 ps
  Copy clock after: copy 2, wd_in hold   -9.0 setup  103.9, D hold   10.7 setup   -7.8, SI hold  -82.7, enable hold  267.1 ps
  Repair: 2178 hold buffers added, 2244 cells in all
  Repair: hold buffers in the block, 701 on scan paths and 1477 on functional paths

.. list-table::
   :header-rows: 1

   * - Clock-tree stage, after repair
     - Third closing build
     - Copy clock delay
   * - Hold buffers added
     - 2,333
     - 2,178
   * - on scan paths / functional paths
     - 675 / 1,658
     - 701 / 1,477
   * - ending at a copy's ``wd_in`` / copy D / any SI pin
     - 266 / 21 / 658
     - 94 / 25 / 685
   * - Clock pads of the copies
     - none
     - 152 BUFx2
   * - Worst hold at FF, copy to ``wd_in`` (ps)
     - +10.0 (bank 17 ``wd_in[9]``)
     - +10.1 (bank 13 ``wd_in[64]``)
   * - Worst setup at SS, update unit into the copies (ps)
     - +3.6 (A), +4.5 (B)
     - +40.0 (A), +40.8 (B)
   * - Worst setup at SS, copy to ``wd_in`` (ps)
     - -29.8 (A, bank 7 ``wd_in[132]``), +103.0 (B)
     - +56.2 (A, bank 7 ``wd_in[5]``), +99.1 (B)
   * - Worst setup at SS, whole block (ps)
     - -29.76
     - +0.84
   * - Worst hold at FF / SS, whole block (ps)
     - +7.97 / +10.80
     - +5.42 / +11.91
   * - core_clk insertion at SS, mean and spread (ps)
     - 520.8, 99.6
     - 522.6, 159.0
   * - core_clk insertion at FF, mean and spread (ps)
     - 322.4, 93.3
     - 323.4, 93.4
   * - SRAM clocks at SS against the register mean (ps)
     - -0.3 to +24.6
     - -2.2 to +19.2

The buffer counts by endpoint follow each hold buffer's fanout to its endpoints. Channel A's worst setup to the
macros in the third closing build ran through two HB2xp67 hold cells (one of 137 ps) on the net that copy[132] shares
with bank 7; without them the path keeps 56 ps after the delay. The copies' flops now arrive at 511 to 612 ps (A) and
517 to 667 ps (B) at SS, against 509 to 536 ps before, so the latest register of the tree is now a copy flop, and the
spread at SS grew from 99.6 to 159.0 ps (it was already over its 50 ps target). The spread at FF and the other
registers' arrivals did not change. The copy flops are not port registers, and the register mean moved by 1.9 ps at
SS, so the port-register skew of sign-off is not expected to move by more.

The stage added 152 pads and saved 155 hold buffers, so its cell count is about the same; the gain in cells comes
from the ECO, where the copies took 416 hold buffers in the third closing build, and in setup.

Global route
------------

``make orfs-do-5_1_grt NUM_CORES=2`` then ran on the new tree. Figures are the stage's own, on global-route
parasitics.

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - Third closing build
     - Copy clock delay
   * - Worst setup at SS, WNS and TNS (ps)
     - -38.76, -626.56
     - -39.29, -565.11
   * - Worst hold at SS, WNS and TNS (ps)
     - -0.29, -0.29
     - -2.02, -2.76
   * - Worst hold at FF, WNS and TNS (ps)
     - -17.45, -370.44
     - -20.82, -464.11
   * - Cells added by the stage's repair
     - 1,555
     - 1,527

A second timing of both global-route databases (``5_1_grt.odb`` with global-route parasitics, the functional SDC
read again, so its totals differ a little from the stage's) split the endpoints by kind:

.. list-table::
   :header-rows: 1

   * - Global route, second timing
     - Third closing build
     - Copy clock delay
   * - Hold endpoints under the ECO's 12 ps margin, all
     - 695
     - 637
   * - of them copy-fed ``wd_in`` / copy D / copy SI
     - 137 / 64 / 25
     - 7 / 146 / 25
   * - Worst hold at FF, copy to ``wd_in`` (ps)
     - -14.14 (bank 1 ``wd_in[174]``)
     - +5.69 (bank 12 ``wd_in[158]``)
   * - Worst hold at FF, copy D (ps)
     - -4.34
     - -20.82 (B, ``copy[164]``)
   * - Worst setup at SS, update unit into the copies (ps)
     - -17.96 (A), -26.06 (B)
     - +28.39 (A), +24.28 (B)
   * - Worst setup at SS, copy to ``wd_in`` (ps)
     - -30.62 (A, bank 7), +68.42 (B)
     - +75.48 (A, bank 7), +79.00 (B)

``make bank-stages BANK_STAGES_SOURCE=grt`` on both databases gives the write stage's least slack at SS as +75.5 ps
(bank 7) against -30.6 ps (bank 7), and the return stage's least as +12.0 ps (bank 3) against +8.0 ps (bank 19).

The copies' paths to the macros no longer need hold buffers at the global route, and the setup of both sides of the
copy has margin. The block's worst hold at FF is now on the copies' D pins: on global-route parasitics the padded
copy clocks come later against the update unit's registers than the estimate of the tree stage showed, and 146 D
pins fall under the ECO's margin against 64 before. So 130 fewer copy-fed ``wd_in`` pins and 82 more copy D pins
are under the margin, and 58 fewer endpoints in all. A D-pin margin of 20 ps instead of 10 at the tree stage would
keep more of the gain; that was not run.

What was not checked
--------------------

The detailed route, the ECO and sign-off were not run, so the hold-buffer total of the routed block (3,128 in the
third closing build) and the routed hold at FF on the copy paths are not known; the endpoint counts above are only an
indication of what the ECO will repair. The shift-mode SDC was not timed separately; the tree stage repairs the SI
paths in functional mode with the test pins free, as before. The text of the script's header comment was rewritten
after the run, with no change to its commands.

Three trials ran the tree stage's repair alone on the third closing build's database as it stood before repair
(after the scan reorder, so the pads came after it). Without pads the repair added 1,982 hold buffers, with this
script 1,717 (149 pads), and with a variant that chose each leaf's pad count to leave the fewest flops short of hold
at either pin 1,726 (141 pads). The variant was not kept. The trials' repair setting differs from the stage's, so
only their differences count.
