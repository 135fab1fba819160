Power grid: wider M5 straps and a west-edge VDD strap
=====================================================

The release 1.0 build (``signoff/release_run.rst``) dropped 3.99% on VDD and 4.25% on VSS at SS against the limit of
3% per rail. This record finds where the drop arises, tries a changed grid on that build's placement and routes, and
gives the change of ``flow/pdn.tcl`` and ``flow/pdn_check.tcl`` that followed (commit 6522504; taken out in 8f84df9
for the closing build of that session, whose floorplan had the earlier grid, and put back in 3b48a46). The change
has not yet been through a full build: its figures come from the release build's database with the grid drawn
again.

Where the drop is
-----------------

Sign-off's voltage files of the release build (``build/signoff/lumut_fh/ir/VDD.voltage.csv`` and ``VSS.voltage.csv``),
read by cell terminal:

==========  ========  ==========================  ==============================================================
Rail        Worst     Terminals over 3%           Where
==========  ========  ==========================  ==============================================================
VDD         3.99%     362                         x = 0 to 20 um, y = 120 to 180 um: the west edge
VSS         4.25%     1,507                       x = 100 to 140 um, y = 100 to 260 um: the spine between the VSS
                                                  bump columns at x = 85 and 145 um
==========  ========  ==========================  ==============================================================

Sign-off gives M5 0.463 ohm a square. The grid's M5 straps were 0.024 um wide, 19.3 ohm/um, one per rail every
10.752 um; current reaches them from the M2 rails (0.018 um, 46 ohm/um) and leaves through a stack to M8 at each
crossing of an M8 strap of the same net, 17.4 um apart. The first VDD strap lay at x = 10.86 um, 9.8 um from the
core's west edge, so the clock leaf ``clkbuf_leaf_1_clock_root_core_clk`` at x = 3.2 um and the port buffers beside
it drew their VDD along up to 9.8 um of M2 rail.

A wider strap alone
-------------------

A copy of the release build's final database with each M5 strap overlaid by a 0.12 um strap on the same centre (no
other change, no new via; drawn by a short OpenDB script that was not kept), read by ``signoff run --only ir``:
VDD 3.32%, VSS below 3%. Only 14 terminals
stayed over 3% on VDD, all at x < 10 um, y = 120 to 130 um: the drop fell from 3.32% at x < 10 um to 2.51% at
10 to 20 um and 1.57% at 20 to 30 um, so the rest lies in the rails west of the first VDD strap.

The change
----------

- M5 straps 0.12 um wide, the next width of the M5 width table in the technology LEF (0.024, 0.12, 0.216 ...), on
  the same M5 tracks. Wide M5 needs 0.072 um of spacing, so each strap takes two more tracks on each side: 284 of
  the core's 8,145 M5 tracks.
- The grid starts half a pitch further west (offset 5.376 um less), which puts a VDD strap at x = 5.484 um, 4.4 um
  from the core edge, and a VSS strap at x = 10.86 um.
- ``add_pdn_connect -layers {M2 M5}`` keeps one cut per via layer at each crossing (``-max_columns 1 -max_rows 1``),
  as with the 0.024 um strap.
- ``pdn_check.tcl`` lengthens an M8 strap to a stack up to two M5 pitches away (was one): the new west VDD strap
  lies farther than one pitch from where pdngen ends the VDD M8 straps, and the check stopped with FLW-0024
  ("1 M5 straps reach no M8 strap") until then. It now draws 1,476 VDD and 1,512 VSS stacks and lengthens 123 M8
  straps (was 1,435, 1,512 and 83).

Drop with the new grid
----------------------

``make regrid-whatif FLOW_WORK=<release build>/build/flow REGRID_ODB=<scratch checkout>/build/flow/results/asap7/lumut_fh/banks20/6_final.odb``
(``flow/regrid.tcl``) takes every supply wire off the release build's final database, draws the grid of
``flow/pdn.tcl`` and ``flow/pdn_check.tcl`` again, and writes the copy; ``signoff run signoff/lumut_fh.toml --only
ir`` in a scratch checkout holding that copy read it. The same steps with the earlier grid (``flow/pdn.tcl`` and
``flow/pdn_check.tcl`` of commit 609b7d7, run as a script of the same content) reproduced the release build's
figures, so the redrawn grid stands for the grid that the floorplan stage draws:

==============================  ==================  ==================
Grid on the release build       VDD                 VSS
==============================  ==================  ==================
As built (release 1.0)          3.99%               4.25%
Earlier grid drawn again        3.9886%             4.2457%
New grid drawn again            2.5149%             2.3673%
==============================  ==================  ==================

Sign-off's lines for the new grid::

  drop/VDD 2.5149 % (at most 3), 15.8 mV at place24449 (128.277, 143.91)
  drop/VSS 2.3673 % (at most 3), 14.9 mV at wire29051 (314.01, 146.34)
  pending/drop/* nothing fails under the pending row lumut_fh:ir:drop/*: remove the row

The copy keeps the release build's signal routes, which cross the wider straps in places; it serves the drop
analysis only and was never checked for DRC or handed on.

DRC of the new grid
-------------------

The floorplan stage with the new grid (the release build's netlist, 2 threads) passed ``pdn_check.tcl``. Its
``2_floorplan.odb`` was written to DEF and streamed to GDS by the flow's ``do-gds`` step, and ``signoff run --only
drc`` read it in a scratch checkout, beside the same for the earlier grid's ``2_floorplan.odb``. On both, the deck
reported no marker in a judged rule; the only failed item is the GDS-against-database cell comparison, since the
cells of a floorplan are not yet placed. The markers in the three rules that stock blocks also break, which
sign-off does not judge, changed from V3.M4.AUX.2 (4,302) to V4.M5.AUX.2 (11,093); V7.M8.AUX.2 went from 13,688 to
14,008 and V5.M6.AUX.2 from 597 to 614. The deck ran on 296 of the die's 1,480 windows, as sign-off draws them.

Global route with the new grid
------------------------------

A scratch build of commit 4188ed8 with the new ``flow/pdn.tcl`` and ``flow/pdn_check.tcl`` ran from the release
build's netlist through floorplan, placement (3 threads), the clock tree and the first global route of
``make global_route``; it was stopped during that stage's hold repair, so only the first route counts. Beside it,
the closing build of this session (``route/repair_reroute.rst``), the same flow on the earlier grid and 12 threads:

========================  ====================  ====================
First global route        Earlier grid          New grid
========================  ====================  ====================
M5 resource               3,339,428             3,243,318 (-2.9%)
M5 usage                  18.22%                17.95%
M6 usage                  20.92%                20.21%
Overflow at the end       0                     0
Wire length               1,735,982 um          1,715,754 um
Setup at SS (WNS, before  -185.9 ps             -118.4 ps
repair)
========================  ====================  ====================

Both placements differ (the floorplan changed), so the setup figures compare two placements, not two grids. The
route on the new grid needed its extra iterations, as the earlier one did, and ended with no overflow.

Not run or not checked
----------------------

- Detailed routing, timing and DRC of a block routed with the new grid. Each strap takes four more M5 tracks, and
  M5 and M6 are the layers that cross the bank columns.
- The drop of a block placed and routed with the new grid, whose cells will differ.
