Paths from input ports to clock-gate enables
============================================

``make gate-enable-paths`` (``flow/gate_enable_paths.tcl``) times a final database at the slow corner on its own
SPEF in func mode and reports every path, constrained or not, from an input port to the ``ENA`` pin of an ICG cell.
No port may reach a clock-gate enable through logic in the same cycle, so the target fails when it finds one. With
``GATE_ENABLE_DESIGN`` set to an earlier stage's database (``1_synth.odb``, ``4_cts.odb``) it times that database
on its own SDC without parasitics instead.

Run on build B's final database (``signoff/closing_run.rst``): 762 enable pins, 233 input ports, 20 paths, and the
target failed (FLW-0082). ``evt_ready`` reaches none. Every path starts at ``s_axis_tvalid`` and ends at the
ingress input register's gate and its 19 clones:

::

  Endpoint                                                                  Required  Actual  Slack
  u_parser.u_ingress.u_input_gate.u_icg_leaf_18/ENA (ICGx3_ASAP7_75t_L)      1205.6  1071.9  133.7 (MET)
  u_parser.u_ingress.u_input_gate.u_icg_leaf_19/ENA (ICGx3_ASAP7_75t_L)      1205.8  1072.0  133.9 (MET)
  ...
  u_parser.u_ingress.u_input_gate.u_icg_leaf_1/ENA (ICGx3_ASAP7_75t_L)       1213.8   982.7  231.1 (MET)
  u_parser.u_ingress.u_input_gate.u_icg/ENA (ICGx3_ASAP7_75t_L)              1214.2   980.9  233.4 (MET)

Up to commit 8976b3e the ingress data register (``rtl/lumut_ingress.sv``) was clocked through ``u_input_gate``, whose
enable was ``s_axis_tvalid`` itself (the register's valid bit took ``s_axis_tvalid & s_axis_tready`` on the free
clock), so the port's 340 ps budget reached the gate in the same cycle, through the clone buffers only. The paths meet
timing with 133.7 ps to spare, but the rule is not met.

On the release 1.0 build (``runs/signoff/release_run.rst``), run from a later commit's script on that build's final
database: 781 enable pins, 233 input ports, the same 20 paths from ``s_axis_tvalid``, slack +104.2 to +177.7 ps at
SS; the target failed.

Fix
---

From commit f89f9fb the ingress data register loads ``s_axis_tdata``, ``s_axis_tkeep`` and ``s_axis_tlast`` on every
``core_clk`` edge, and ``u_input_gate`` is removed. The registered valid bit (``s_axis_tvalid`` and ``s_axis_tready``
of the cycle before) already qualified every read of the register, so ``s_axis_tready``, latency and the counters do
not change. The 16 bench runs on RTL passed and printed the same lines as on commit 8976b3e apart from file paths and
wall time, and the four-state check passed.

``signoff run signoff/lumut_fh.toml --only design,bench,coverage,mutants`` (the function check without its lock)
passed on both commits, with 97.87% line and 96.85% branch coverage on each. The mutant draw moved with the changed
RTL. On f89f9fb it holds one more survivor besides survivor 30, survivor 109 (``!discard`` stuck at 1 in the logic of
``body_beat``). It is equivalent, because only a reset sets ``discard``, the same reset puts ``position`` at the
header beat, and ``position`` does not advance while ``discard`` is set. A k-induction proof of that invariant
(SymbiYosys, on a copy of the module with the assertion added) passed, and failed on a copy whose ``position``
advances during a discard. The proof is not kept among the project's checks.

Each commit was built to the clock tree with ``make cts`` in a work folder of its own, and both were checked with the
target as of commit fd07f5d, ``make gate-enable-paths GATE_ENABLE_DESIGN=1_synth.odb`` and
``GATE_ENABLE_DESIGN=4_cts.odb``. The figures below come from the synthesized netlist and the clock-tree stage's
database, not from a routed build. The synthesized netlist holds each clock gate once, and the clock-tree stage splits
the ingress gate into 20, so one path there becomes the 20 of the routed builds. The clock tree of 8976b3e has the
same insertion, spread and hold-buffer count as in the run record Closing build of 25 December, second, whose build of
c120a87 has the same RTL, constraints and flow scripts.

==========================================  ===========================  ===========================
Database and figure                         8976b3e (before)             f89f9fb (after)
==========================================  ===========================  ===========================
Synthesized: ICG enable pins                58                           57
Synthesized: paths from ports               1                            0
Synthesized: target                         failed (FLW-0082)            passed
Synthesized: cells                          37,032                       37,313
Synthesized: flops                          9,401                        9,401
Synthesized: cell area                      67,141.8 um2                 67,178.6 um2
Clock tree: ICG enable pins                 756                          740
Clock tree: paths from ports                20                           0
Clock tree: target                          failed (FLW-0082)            passed
Clock tree: gated registers                 6,443                        6,298
Clock tree: gate clones                     698                          683
Clock tree: hold buffers                    1,958                        1,641
Clock tree: core_clk insertion at SS        521.1 ps, spread 110.2 ps    509.1 ps, spread 107.7 ps
Clock tree: setup WNS at SS after repair    -58.05 ps                    +0.11 ps
==========================================  ===========================  ===========================

The clock-tree database of 8976b3e, from its report:

::

  Endpoint                                                                Required  Actual  Slack
  u_parser.u_ingress.u_input_gate.u_icg_leaf_6/ENA (ICGx3_ASAP7_75t_L)     1032.8   762.5  270.3 (MET)
  u_parser.u_ingress.u_input_gate.u_icg/ENA (ICGx3_ASAP7_75t_L)            1035.2   762.5  272.7 (MET)
  ...
  u_parser.u_ingress.u_input_gate.u_icg_leaf_19/ENA (ICGx3_ASAP7_75t_L)    1041.7   762.5  279.2 (MET)
  u_parser.u_ingress.u_input_gate.u_icg_leaf_5/ENA (ICGx3_ASAP7_75t_L)     1055.6   762.5  293.1 (MET)

A copy of the query with the case analysis of ``test_mode`` and ``scan_en`` removed also found no path from an input
port to any of the 57 enables of the synthesized netlist of f89f9fb, so no other gate enable (``evt_ready``, the AHB
inputs or the scan controls) is reached in the same cycle in either mode.

The flop count is unchanged, one ICG cell goes and the 145 register flops leave the gated trees. The combinational
cells grow from 27,551 to 27,833 with the mapping of the changed netlist. Synthesis of f89f9fb run twice gave the
same statistics, and which cells moved was not traced. The changed netlist also places differently, so the clock-tree
stage's setup and hold-buffer figures are not a measure of the fix. The 145 flops now take a clock on every cycle
instead of only with ``s_axis_tvalid`` high. The clock power of that change and the routed timing of the ingress
ports were not measured, because no routed build of f89f9fb has been made. The bench run ``tvalid_toggle``, which
toggles ``s_axis_tvalid`` every cycle, is not among the 16 runs above.
