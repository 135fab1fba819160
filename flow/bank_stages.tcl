# Lumut-FH bank stages at the slow corner

# Load the final database on its SPEF, or the global route on its estimates
if { $::env(BANK_STAGES_SOURCE) eq "final" } {
  source [file join [file dirname [info script]] final_timing.tcl]
} else {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_1_grt.odb 5_1_grt.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

# Worst slack over a set of pins, in ps
proc worst_slack { pins } {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if { $slack ne "INF" && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    utl::error FLW 80 "No timed pin among [llength $pins] pins."
  }
  return [expr { $worst }]
}

# Mean clock arrival at the registers that the stages launch from and capture into
set registers [get_pins -of_objects [all_registers -edge_triggered -clock core_clk] -filter "is_clock"]
set total 0.0
foreach pin $registers {
  set total [expr { $total + [get_property $pin arrival_max_rise] }]
}
set register_mean [expr { $total / [llength $registers] }]

# Report each bank's clock and its three stages
set out [open $::env(REPORTS_DIR)/bank_stages.rpt w]
puts $out [format "Bank stages at the slow corner (%s), register mean clock arrival %.1f ps" \
  $::env(BANK_STAGES_SOURCE) $register_mean]
puts $out [format "%-5s %10s %10s %10s %10s %10s" Bank "Clock ps" "Offset ps" "Return" "Write" "Request"]
set bank 0
while { [llength [set macro [get_cells -quiet "u_book.gen_bank\\\[$bank\\\].u_bank.u_macro"]]] } {
  set name [get_full_name $macro]
  set clock [expr { [get_property [get_pins $name/clk] arrival_max_rise] }]
  set return_slack [worst_slack [get_pins $name/rd_out*]]
  set write_slack [worst_slack [get_pins $name/wd_in*]]
  set request_slack [worst_slack [concat [get_pins $name/addr_in*] [get_pins $name/ce_in] [get_pins $name/we_in]]]
  puts $out [format "%-5d %10.1f %10.1f %10.1f %10.1f %10.1f" $bank $clock [expr { $clock - $register_mean }] \
    $return_slack $write_slack $request_slack]
  incr bank
}
if { $bank == 0 } {
  utl::error FLW 81 "No bank macro was found."
}
close $out
puts "Bank stages: $bank banks written to $::env(REPORTS_DIR)/bank_stages.rpt"
