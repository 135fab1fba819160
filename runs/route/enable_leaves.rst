Scan-enable fanout and fabric clock leaves
==========================================

Sign-off of the routed trial of 26 December (``route/routed_trial.rst``) found two groups of slew failures, both
left by the tree stage::

  u_parser.u_msg_queue.g_entry[0].u_entry_gate.u_icg_leaf_52/SE    0.320000    0.365344   -0.045344 (VIOLATED)
  register  u_ahb_slave.write_data_stage[6]$_DFFE_PP_/CLK  0.073675 (TT)

There were 33 SE pins of clock-gate clones over 320 ps at SS, TT and FF in both modes, and 29 ahb_hclk clock pins
over the 60 ps clock-slew limit at TT. Both are mended in the tree stage here. The run below starts from a copy of
the trial's build and reruns the tree stage and the global route with ``make global_route NUM_CORES=4`` at 25c2e10
(1,076 s and 1,264 s). Slews were read on the global route's parasitic estimates at SS, TT and FF, with the TT
corner added for the probe only, on the trial's ``5_1_grt.odb`` and on the new one.

Scan enable at the gate clones
------------------------------

The tree stage (``flow/cts.tcl``) clones each clock gate once for every cluster of its registers and connects each
clone's SE pin to its gate's SE net. That net was buffered at placement for one gate, so after cloning a single
BUFx8 drove up to 61 SE pins spread over the gate's registers. The repair after the tree judged these nets on
placement estimates and passed them. Both modes hold ``scan_en`` constant, and the repair at the global route left
these nets too, although the worst SE pin read 296.4 ps at SS against its bound of 288 ps (10% margin). Extraction
put that pin at 365.3 ps, 23% higher than the estimate.

``flow/scan_enable.tcl`` finds every net that reaches an SE pin of a clock gate and builds a buffer tree under it
before the tree is legalized. Each cluster of at most 16 loads within 24 um (gate SE pins, flop SE pins and the
buffers already on the net) gets a BUFx4f at its centre. While a net still drives more than 16 buffers, they are
clustered again under BUFx8 cells within a span that doubles at each level. On this run 23 nets with 1,487 loads
took 421 buffers::

  Scan enable: 23 nets with clock-gate SE pins, 1487 loads, 421 buffers added

Fabric clock leaves
-------------------

All 16 leaf buffers that the tree builder made for ahb_hclk (BUFx12) sit between 110 and 131 um in x, in the free
column at the sinks' centre, while the 136 fabric registers are spread over about 200 um in x in the south of the
block. Each leaf
net drove 5 to 14 sinks over a wire of up to 129 um (``clknet_4_1_0_clock_root_ahb_hclk``). The worst pin,
``write_data_stage[6]``, hung 94 um from its leaf buffer at (111.3, 82.2) um.

``flow/ahb_leaves.tcl`` walks the fabric clock from its port through buffers to its leaf nets and gives each
cluster of at most 10 sinks within 20 um a BUFx6f at its centre, driven by the leaf net. Every sink takes the extra
buffer, so the fabric registers keep their spread::

  Clock tree: ahb_hclk has 16 leaf nets, longest leaf wire 128.9 um, 56 cluster buffers added

Results
-------

Worst slews on global-route estimates, the same in functional and shift mode:

==============================================  =============================  =============================
Pin group                                       Trial (SS / TT / FF, ps)       This run (SS / TT / FF, ps)
==============================================  =============================  =============================
Clock-gate SE pins (929)                        296.4 / 295.6 / 299.7          72.4 / 49.7 / 38.3
Any pin of the scan_en tree                     296.4 / 295.6 / 299.7          157.0 / 151.5 / 151.2
ahb_hclk clock pins                             89.9 / 83.3 / 81.3             23.3 / 16.4 / 13.0
core_clk clock pins                             77.6 / 52.8 / 40.5             77.6 / 52.8 / 40.5
ahb_hclk clock pins over 60 ps                  97 / 78 / 70                   0 / 0 / 0
Pins over a library slew or capacitance limit   0 / 0 / 0                      0 / 0 / 0
==============================================  =============================  =============================

The flow's own reports at the global route:

==========================================  ==================  ==================
Figure                                      Trial               This run
==========================================  ==================  ==================
Setup at SS, WNS / TNS (ps)                 -16.45 / -251.74    -15.55 / -297.20
Hold at FF, WNS / TNS (ps)                  -12.12 / -122.32    -12.40 / -99.11
Hold buffers after the tree                 2,509               2,498
ahb_hclk insertion at SS, mean / spread     271.4 / 51.2 ps     285.3 / 50.0 ps
ahb_hclk setup skew at SS                   96.3 ps             108.5 ps
Design area                                 71,824 um2          71,880 um2
Wire length, overflow                       1,300,706 um, 0     1,305,550 um, 0
==========================================  ==================  ==================

Not checked
-----------

- The run stopped at the global route. Detailed route, the ECO and sign-off on extracted parasitics were not run,
  so the 23% by which extraction exceeded the estimate on the SE nets is covered only by the margin in the table.
- The core clock's pins read up to 77.6 ps at SS on these estimates (1,543 pins over 60 ps), as in the trial. The
  clock-slew limit is judged at TT, where they read 52.8 ps.
- In shift mode ``scan_en`` is held at 1, so its paths are not timed. With the case analysis lifted in the probe,
  hold from ``scan_en`` to ``u_reset_sync.spread_n[0]`` SE read -55.0 ps at SS (-54.2 ps in the trial), and the worst
  setup path ended on a fabric register against the 853 ps max_delay from the core clock, at -3,470 ps. The constraints were not changed here.
