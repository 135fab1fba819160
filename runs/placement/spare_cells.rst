Spare cells
===========

Decision: the block carries one cluster of tied-off spare cells (2 NAND2, 2 NOR2, 2 INV, 1 AOI22 and 1 flop, with
their own TIELO) in every tile of about 40 um that holds logic. ``flow/spare_cells.tcl`` adds them at the end of
global placement, after the scan stitch, so that timing repair, detailed placement and the clock tree see them. The
integration notes, section Spare cells, give their names and how an ECO finds a free one.

The spare flops stay off the scan chains with their clock and data tied low. The floorplan check had refused them
as plain flops (``FAIL  no functional flop without scan: 86 plain flops besides the synchronizers``, on a first
trial with 86 clusters). It now accepts a ``spare_flop_<n>`` only while a TIELO alone drives its inputs and its
output is open, and its bad-database test clocks one spare flop from a scan flop's clock net, which the check must
reject. The first trial put a cluster in every tile with any cell, 1.11% of the cell area. Tiles with less than
1 um2 of logic (a port buffer or a tie between macros) now get none, which gives 73 clusters and 0.99%.

Runs: the flow of 8976b3e (no spares) and of 2ff8e7b (spares), each from the same synthesis and floorplan through
the clock tree stage on 4 threads (``make place``, then ``make cts`` or the same ORFS steps in a work folder of their
own). Global placement is the same in both, because the spares come after it. To see how far a small change in
detailed placement alone moves the tree, each placement was also run with the optimizer's displacement limit raised
from 5 x 1 to 6 x 1 (``DPO_MAX_DISPLACEMENT="6 1"``).

=======================================  ============  ============  ============  ============
Figure                                   No spares     Spares        No spares,    Spares,
                                                                     limit 6 x 1   limit 6 x 1
=======================================  ============  ============  ============  ============
Spare cells (clusters)                   0             657 (73)      0             657 (73)
Spare area, share of cell area at GP     n/a           67.1 um2,     n/a           67.1 um2,
                                                       0.99%                       0.99%
Utilization before repair                48.3%         48.4%         48.3%         48.4%
Cells after placement                    44,244        44,829        44,245        44,830
Setup WNS after placement, SS            -2.09 ps      +1.90 ps      -4.97 ps      -3.72 ps
Global placement step                    344 s         333 s         n/a           n/a
Repair and detailed placement steps      84 s          83 s          76 s          78 s
Clock tree step                          447 s         710 s         531 s         437 s
Padding target (85th percentile), SS     516.7 ps      541.9 ps      519.0 ps      517.6 ps
Padding buffers                          1,920         2,977         2,103         1,970
Hold buffers                             1,958         2,311         1,885         1,831
core_clk insertion mean, spread, SS      521.1, 110.2  545.4, 96.5   522.8, 98.4   520.8, 102.1
Setup WNS after the tree, SS             -58.05 ps     -56.77 ps     -54.04 ps     -67.11 ps
Hold WNS after the tree, SS and FF       +12.18,       +11.55,       +11.61,       +13.50,
                                         +9.19 ps      -0.23 ps      +9.15 ps      +5.51 ps
Utilization after the tree               49.5%         49.6%         49.5%         49.5%
=======================================  ============  ============  ============  ============

Step times are the ORFS logs' elapsed times. The spares cost about 1 s in the global placement step. Legalization moved them 1.7 um on average and 11.6 um at
most. They are not clock sinks: every run counts 9,259 ``core_clk`` registers. The first spare run's tree came out
with a padding target 25 ps later than the others, and so with 1,057 more padding buffers, 353 more hold buffers,
263 s more run time and 0.23 ps of hold left at FF. The same spares under a slightly different detailed placement
gave figures within the runs without spares, so the jump is taken as the padding target's sensitivity to placement,
not as an effect of the spares.

Lines from the spare run (``3_3_place_gp.log`` and ``make test-floorplan``)::

  Spare cells: 73 clusters in 90 tiles of 39.1 x 40.3 um (146 nand2, 146 nor2, 146 inv, 73 aoi22, 73 flop, 73 tie), 67.1 um2, 0.99% of the cell area
  PASS  utilization: 48.4% before repair (48.9% now), target 48 +/- 2; macros 62634 um2, cells 5989 um2 (67 um2 of them spare), core 141872 um2
  PASS  no functional flop without scan: 0 plain flops besides the synchronizers and 73 tied-off spare flops
  BAD FLOORPLAN CAUGHT: the check failed on the turned macro, the moved pin and the clocked spare flop

Checks on the spare run: ``make test-early test-floorplan test-scan`` passed, with the early sign-off run
(``signoff run --early`` on ``3_3_place_gp.odb``) passing placement, sdc, constrained and exceptions with the same
49,003 timed endpoints as without spares, and the scan flush passing on all 16 chains. On the clock tree database,
the floorplan check with ``scan_chains_cts.tsv`` and the scan flush of its netlist passed too, and all 657 spares
were still in place, tied off, with their outputs open.

Not run: routing, the ECO stage and a whole sign-off run with spares, so the equivalence, structure, gate-level
simulation, power and DRC checks have not seen them. The early run's constrained check passed with the spare flops
in, but whether ``structure``, ``equiv`` and ``rtl`` accept them is still to be seen.
