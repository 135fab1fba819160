# Lumut-FH scan shift mode

# Times in ps, capacitance in fF

# Core clock port, driven by the tester at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 60 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock port, driven by the tester at 100 MHz
create_clock -name ahb_hclk -period 10000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 60 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 8 [get_clocks ahb_hclk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the mode pins
# The tester drives the core reset straight through the synchronizer bypass, as a timed input.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts from SI, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# Drive every input
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Load every output
set_load 10 [all_outputs]

# Derate for variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM Liberty is typical only, so its delays and checks get twice the margin of the cells.
set macros [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
set_timing_derate -early 1.10 -cell_check $macros
set_timing_derate -late 1.10 -cell_check $macros

# Measure port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival ahb_hclk]

# Core-domain ports, the first 15 chains and the core reset
set core_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid evt_ready core_rst_n scan_en test_mode}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {s_axis_tready evt_data* evt_valid}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Fabric-domain ports and the last chain
set fabric_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata* scan_in[15]}]
set_input_delay {*}$fabric_outside -max 3000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out[15]}]
set_output_delay {*}$fabric_outside -max 3000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Crossings between the core and fabric domains
# The chains never cross domains, so the only paths from the fabric to the core are still the bridge request level
# and the data held with it. Only the request synchronizer captures anything from them while scan_en is high, and
# the functional bound stays.
set_max_delay 853.333 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# The request passes a two-stage synchronizer, so hold on this crossing is meaningless.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# The only paths from the core to the fabric are the acknowledge level, the read data and error loaded with it, and
# the core-ready flag. Only the acknowledge and ready synchronizers capture them while scan_en is high, and the
# functional bound stays.
set_max_delay 853.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
# Acknowledge and ready pass two-stage synchronizers, so hold on this crossing is meaningless.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
