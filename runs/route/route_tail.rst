Tail of the first detailed route
================================

The first detailed route of the routed trial of 26 December took 106 minutes on 12 threads. After its fourth
iteration 25 violations were left, and the fifth (guides tiles, 37 min 51 s) and sixth (stubborn tiles, 7 min 30 s)
iterations ran on about one thread to clear them::

  [INFO DRT-0195] Start 4th optimization iteration.
  [INFO DRT-0199]   Number of violations = 25.
  Viol/Layer          M2     M3     V3     M4
  CutSpcTbl            0      0      1      0
  Metal Spacing        1     10      0      2
  Short                0      8      0      0
  eolKeepOut           3      0      0      0
  [INFO DRT-0195] Start 6th stubborn tiles iteration.
  [INFO DRT-0199]   Number of violations = 0.

The ECO's route of 1,559 nets went from 98 violations to 5, 5 and 0 in its last three iterations (40 minutes). The
ECO writes no report for each iteration, so where its last five lay is not known.

Where the violations lie
------------------------

All 25 (``5_route_drc.rpt-5.rpt``) lie in channel 0, the free column between the macro columns at x 109.5 to
128.5 um, in two spots. The VDD shapes in both are the M2 to M5 via stack of an M5 strap at x 118.389 um, which takes
an M3 track at every rail.

.. list-table::
   :header-rows: 1

   * - Spot
     - Place (um)
     - Violations
     - Nets
   * - 1
     - x 116.6 to 118.5, y 143.2 to 145.2
     - 15: M3 shorts and spacing, M2 end-of-line keep-out, one V3 cut spacing
     - return-tree ``pair_word_n[175]``, ``[209]``, ``column_word[160]``, ``[169]`` against ``clock_pad_249_0_net``,
       a leaf of tap 11, a BUFx24 load-slew net and VDD
   * - 2
     - x 117.1 to 118.4, y 183.8 to 184.9
     - 10: M3 shorts and spacing, one M4 spacing
     - ``pair_word_n[265]``, ``[451]``, ``[453]``, ``[465]`` against ``clock_trunk_3_net``, ``clock_trunk_44_net``,
       ``clock_sram_21_0_net`` and VDD

Cause
-----

The cells and guides were read on the trial's ``5_1_grt.odb`` and ``route.guide``. Channel 0 holds the return
tree's channel-0 gates (1,792 cells, the middle 80% at x 110.5 to 127.2 um) and the clock trunk's west column: its
node buffer ``clock_trunk_3`` (BUFx24 at 118.2, 157.4 um) and the branches to taps 10 to 14 stand at x 115 to
119 um. Clock nets are routed on M3 and up, so every clock pin there takes an M3 access of its own. The guides give
channel 0 a median of 12 nets per 0.57 um routing cell on M3 against 7 in the block, and spot 1 a mean of 15.3 and a
peak of 18, against about 15.8 M3 tracks per cell. The global route reported no overflow.

Spot 1 is a pile of clock cells. The eight message-queue entry gates drive registers interleaved over the same area,
so their clones get nearly the same cluster centres, and each clone's pad buffers are placed at the clone. In x 114
to 121, y 141 to 147 um stand 16 clones and 40 BUFx2 pads, mostly abutted. One 4 um square holds 58 clock pins, the
second most of 1,591 occupied squares (block median 7). Cell utilization there is only at the block's 90th
percentile, so the crowding is in pins, not area.

Spot 2 is tap 13's delay chain. ``flow/clock_trunk.tcl`` places a tap's delay buffers at the tap driver, and the
legalizer stacked its four BUFx12 in four of six rows at x 117.126 um, with an SRAM branch buffer
(``clock_sram_21_0``) in the rows between.

Trial on a cut copy
-------------------

``flow/region_route.tcl`` routes a cut copy of ``5_1_grt.odb`` in detail with the trial's settings: it keeps the
2,299 nets with a guide or pin near the two spots (x 110 to 125 um, y 137 to 151 and 178 to 191 um), drops the other
cells more than 4 um away (4,508 cells left), and can apply a placement change first with an incremental global
route. Without a change the copy reproduced the trial's tail. One run was made for each change, so the counts are an
indication, not a measurement, since the router's result moves with any change of placement.

.. list-table::
   :header-rows: 1

   * - Route
     - After iteration 4 (spot 1, spot 2)
     - Then
   * - Trial, whole block, 12 threads
     - 25 (15, 10)
     - 0 after iterations 5 and 6 (45 min)
   * - Cut copy, no change, 3 threads
     - 28 (15, 13)
     - 27 after iterations 5 and 6 (16 and 14 min on one thread), stopped
   * - Pads near the spots given one free site on each side
     - 18 (0, 18)
     - stopped in iteration 5
   * - Tap delay buffers spread 2 um apart, and padded
     - 81 (38, 42)
     - stopped in iteration 5
   * - Every ``clock_pad_*`` and ``clock_trunk_*`` buffer padded
     - 18 (13, 5)
     - 18 after iteration 5 (5 min 14 s), stopped in iteration 6

Padding the pads cut the count by about a third, but neither spot cleared reliably and no padded run reached the end
of its route. The change is therefore not in the flow. The stage times of the first route and the ECO's route are
unchanged (106 and 42 minutes in the routed trial). Not tried: offsetting the clones of the queue's entry gates so
that they no longer share centres, keeping the tap delay buffers off the strap's via column, and padding the SRAM
branch buffers. A full route with any of them, and the ECO route's own tail, were not run.
