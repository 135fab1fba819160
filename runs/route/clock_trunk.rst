Core clock trunk and taps
=========================

The core clock enters on the south edge at x = 230 um and reaches registers in five free columns between the SRAM
columns: the west column (x 1 to 50 um), channel A (110 to 129 um), the spine (201 to 259 um), channel B (296 to
315 um) and the east column (351 to 392 um). The third closing build (``release/c3``) ran a chain of four BUFx12
from the pin towards the sinks' centre and let the tree builder buffer everything below it. This gave 8 to 9
builder levels on the register paths, an H-tree whose ends reached the west and east edges over long wires, a
spread of 208 ps after the tree and 2,256 padding buffers to bring it to 99.6 ps.

Design
------

``flow/clock_trunk.tcl``, sourced from ``cts.tcl`` after the clock-gate copies are made, builds the top of the
core clock tree itself:

1. The free columns are found from the macro outlines (with the 1.5 um halo), and only columns at least 10 um wide
   take trunk buffers.
2. The sinks of each column (registers and gate copies) are cut by height into taps of at most 200 sinks and at
   most 70 um of height, with at least 48 sinks a tap. Sinks outside every column join the nearest tap. This gives
   24 taps: ten in the west column, four in channel A, six on the spine, one in channel B and three in the east.
3. A BUFx24 at the pin and a line of BUFx24 up the spine at most 120 um apart reach a hub at the sinks' mean height
   (141.6 um). From the hub a line of BUFx24 runs west and one east, with a node buffer in each column.
4. Each tap gets a branch of BUFx16f from its column's node that stops one segment short of the tap, since the
   tree builder puts its own root buffer at the tap's sinks.
5. The tap drivers' input arrivals are measured at SS on placement parasitics and the early taps get BUFx12 delay
   buffers ahead of their driver, in two rounds, so that every tap starts within one delay buffer (23 ps) of the
   latest.
6. ``-clk_nets`` with the 24 tap nets and ``clock_root_ahb_hclk`` is added to ``CTS_ARGS``, so the tree builder
   builds below the taps only and does not buffer the trunk again.

Gated nets are not listed. Every gate copy drives one cluster of at most 16 registers within 24 um (``cts.tcl``),
so it is a leaf of its tap's tree and needs no tree of its own. The SRAM clock pins, the padding and the late-leaf
step in ``post_cts.tcl`` run unchanged. The trunk nets drive buffers, so they get the double-spacing rule there.

Two limits shaped the taps. In a first trial with 21 taps, one tap served the whole east column (146 sinks over
270 um, with 1,529 registers behind its gate copies). In a run of the tree builder alone on that trunk, those
registers arrived at 540.0 ps on average at SS, against 416 to 511 ps for the other taps' registers, and since they
are 16% of the registers they set the padding target. That trial
ended at 488.7 ps mean, 58.9 ps spread, 2,164 hold buffers and -39.44 ps of setup at SS. With taps of 21 to 40 sinks
the tree builder aborted in its sink clustering (``SinkClustering::findBestMatching``) on a tap of 25 sinks.

A double-width rule for the trunk was not applied. The kit's width tables allow only 0.024 and 0.12 um on M5 and
0.032 and 0.16 um on M6, so a 0.048 um or 0.064 um wire is not a legal width there.

Results
-------

This build is ``make cts NUM_CORES=4`` on a copy of the c3 build (894 s). The stage stamps of the copy hold the
absolute path of the stage before, so those of the floorplan, global placement and placement were written again
for the new folder to keep the c3 placement. All figures are on placement parasitics with clock wires estimated on
M5. The rows after the tree builder and the buffer counts come from the stage logs. The other rows come from the c3
``4_cts.odb`` and this build's, each loaded in a fresh session with the constraints read for a built tree. The
insertion figures are the register clock pins of core_clk.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - c3
     - Trunk and taps
   * - Insertion after the tree builder, mean and spread (ps)
     - 495.0, 207.8
     - 440.5, 106.3
   * - Padding buffers
     - 2,256
     - 1,573
   * - Insertion after balancing, mean and spread (ps)
     - 520.8, 99.6
     - 459.8, 44.1
   * - Insertion at FF, mean and spread (ps)
     - 322.4, 93.3
     - 294.6, 43.1
   * - SRAM clock pins at SS (ps)
     - 520.5 to 545.4
     - 455.8 to 484.2
   * - SRAM clock pins from the register mean (ps)
     - -0.3 to +24.6
     - -4.0 to +24.4
   * - Hold buffers added after the tree
     - 2,333
     - 1,849
   * - Setup WNS at SS, TNS (ps)
     - -29.76, -1,006
     - +0.56, 0
   * - Hold WNS at SS and FF (ps)
     - +0.52, -2.94
     - +20.75, +9.57
   * - Worst clock-pin slew at TT (ps)
     - 124.2, one pin over 60
     - 67.3, two pins over 60
   * - Worst return path: launch, capture clock, CRPR (ps)
     - 570.8, 487.5, 17.6
     - 494.2, 432.9, 16.6
   * - OCV estimate on the worst return path (ps)
     - 35.2
     - 29.7
   * - Worst write path: launch, capture clock, CRPR (ps)
     - 548.3, 495.4, 21.5
     - 492.5, 427.1, 16.6
   * - OCV estimate on the worst write path (ps)
     - 30.7
     - 29.3
   * - Worst return and write slack at SS (ps)
     - +7.9, -29.8
     - +33.7, +54.7

The OCV estimate is 5% of the launch and capture clock paths without their derates, less the CRPR credit. The
clock paths of these worst paths still pass 12 to 17 cells in both builds, since the spine taps' delay buffers and
the leaf padding take the place of the builder's levels, so the gain is in delay and not in depth. The tree
stage's own log reads +7.97 ps of hold at FF for c3, the fresh session -2.94 ps. The tree builder now puts 2 or 3
buffers on each path below a tap, against 6 to 9 below the c3 trunk.

The aim is still missed
-----------------------

The mean insertion is 459.8 ps against the aim of 350 ps. The spread, 44.1 ps, meets the aim of 50 ps. The
insertion is set by the farthest taps. The trunk reaches the west column's tap drivers at about 310 ps at SS
(pin buffer, two spine hops to the hub, the channel A node, the west node and a branch buffer), and each of its
hops of 70 to 120 um costs 45 to 76 ps on the M5 estimate. The tap driver, the builder's root, H-tree and leaf levels
add about 130 ps, and padding to the 85th percentile adds about 19 ps. The spine taps near the hub are delayed by
up to six BUFx12 to match the west, which shows that the wire from the south pin to the far columns, not the depth
of the tree, now bounds the mean. The farthest registers lie about 470 um from the pin, and at the trunk's rate
here, about 0.8 ps a micrometre, the wire to them alone takes about 375 ps.

A mean of 350 ps would need the trunk to the far columns in about 200 ps. Wide M6 or M7 trunk wires at a legal
width (0.16 um) and a timing estimate that sees them, or a clock pin nearer the sinks' centre (116.9, 141.6 um in
the c3 log), could give that. Neither was tried.

The two pins over the slew limit are the reset synchronizer's flops at (173, 3) um, under bank 8 and outside every
free column. They joined the spine tap, and the tree builder put them on a leaf 88 um away (67.3 ps at TT). The c3
tree had one pin over the limit (``u_regs.u_request_sync.meta``, 124.2 ps).

Global route
------------

``make global_route NUM_CORES=3`` routed this tree in 2,078 s with no overflow, after 4 extra passes against 6 for
c3::

  M5             3243318        613733           18.92%             0 /  0 /  0
  M6             3463288        267021            7.71%             0 /  0 /  0
  Total         13956049       2237458           16.03%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1383073 um

The stage's figures on global-route parasitics after its slew, capacitance and long-wire repair (c3 from its own
stage log):

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - c3
     - Trunk and taps
   * - Wire length (um)
     - 1,385,117
     - 1,383,073
   * - Cells added by the stage's repair
     - 1,555
     - 1,547
   * - Setup WNS and TNS at SS (ps)
     - -38.76, -626.56
     - -28.80, -334.41
   * - Hold WNS and TNS at FF (ps)
     - -17.45, -370.44
     - -15.94, -257.47

Not checked
-----------

The figures come from placement and global-route parasitics and the SRAMs' typical-only Liberty. No detailed
route, ECO or ``signoff run`` was made on this tree, so the hold-buffer total after the ECO, the routed clock-pin
slew and the port skew are unknown. The trunk was not routed on wide wires, and the reset synchronizer's slew was
not fixed.
