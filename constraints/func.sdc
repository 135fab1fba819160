# Lumut-FH functional mode

# Times in ps, capacitance in fF

# Core clock, 1.171875 GHz
create_clock -name core_clk -period 853.333 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock, 500 MHz
create_clock -name ahb_hclk -period 2000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 60 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 8 [get_clocks ahb_hclk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the mode pins
# The reset synchronizer is in use and the tester does not drive the core reset, so its test bypass is held off.
set_case_analysis 0 [get_ports test_mode]
# Scan flops capture their functional input and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# Drive every input
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Load the outputs
set_load 4 [get_ports {s_axis_tready evt_data* evt_valid}]
set_load 10 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out*}]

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

# Ingress AXI4-Stream from the MAC
set ingress_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 340 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 340 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Event link to the price-level neighbor
set_input_delay {*}$core_outside -max 385 [get_ports evt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports evt_ready]
set event_outputs [get_ports {evt_data* evt_valid}]
set_output_delay {*}$core_outside -max 385 $event_outputs
set_output_delay {*}$core_outside -min 0 $event_outputs

# AHB-Lite slave, including its synchronous reset
set fabric_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set_input_delay {*}$fabric_outside -max 1000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric_outside -max 1000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Core reset
# core_rst_n only clears the reset synchronizer asynchronously. Bound the wire so that both stages see an assertion
# within one core period.
set_max_delay 853.333 -ignore_clock_latency -from [get_ports core_rst_n]
# The release is resynchronized by the two stages, so hold has no meaning for this input.
set_false_path -hold -from [get_ports core_rst_n]

# Scan ports, on the clock of their own chain as in shift mode
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside 0 $core_scan_inputs
set_output_delay {*}$core_outside 0 $core_scan_outputs
set_input_delay {*}$fabric_outside 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside 0 [get_ports {scan_out[15]}]
# scan_in only reaches SI pins, which the scan flops ignore while scan_en is low. Its hold check stays.
set_false_path -setup -from [get_ports scan_in*]
# scan_out only carries the chain tails, which nothing outside reads in this mode. Its hold check stays.
set_false_path -setup -to [get_ports scan_out*]

# Crossings between the core and fabric domains
# The only paths from the fabric to the core are the bridge request level and the address, direction and write data
# held with it. The data only has to settle within one core period to arrive no later than the request.
set_max_delay 853.333 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# The request passes a two-stage synchronizer and the data is held while it is high, so hold is meaningless here.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# The only paths from the core to the fabric are the acknowledge level, the read data and error loaded with it, and
# the core-ready flag. The same one-period bound keeps the read data and error ahead of the acknowledge.
set_max_delay 853.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
# Acknowledge and ready pass two-stage synchronizers. The core loads the read data and error no later than the
# acknowledge's rise and keeps them, across a core reset too, until it sees the request fall, and the AHB slave samples
# them only between its synchronized acknowledge's rise and its request's fall, so hold is meaningless here.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
