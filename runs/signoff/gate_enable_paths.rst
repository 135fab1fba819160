Paths from input ports to clock-gate enables
============================================

``make gate-enable-paths`` (``flow/gate_enable_paths.tcl``) times a final database at the slow corner on its own
SPEF in func mode and reports every path, constrained or not, from an input port to the ``ENA`` pin of an ICG cell.
No port may reach a clock-gate enable through logic in the same cycle, so the target fails when it finds one.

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

The ingress data register (``rtl/lumut_ingress.sv``) is clocked through ``u_input_gate``, whose enable is
``s_axis_tvalid`` itself (the register's valid bit takes ``s_axis_tvalid & s_axis_tready`` on the free clock), so
the port's 340 ps budget reaches the gate in the same cycle, through the clone buffers only. The paths meet
timing with 133.7 ps to spare, but the rule is not met; a change of the ingress register (a free-running first
stage, or an enable taken from a registered valid) is an RTL change after the freeze and has not been made.

On the release 1.0 build (``runs/signoff/release_run.rst``), run from a later commit's script on that build's final
database: 781 enable pins, 233 input ports, the same 20 paths from ``s_axis_tvalid``, slack +104.2 to +177.7 ps at
SS; the target failed.
