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

# Worst path of a stage: its slack, its launch clock's late arrival and its capture clock as the check takes it, in ps
proc worst_path { args } {
  set path_end [lindex [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if { $path_end eq "" } {
    utl::error FLW 82 "No timed path for $args."
  }
  set slack [expr { [$path_end slack] * 1e12 }]
  set capture [expr { [$path_end target_clk_delay] * 1e12 }]

  # Take the launch register before any other query, which frees the path
  set launch ""
  if { [lindex $args 0] eq "-to" } {
    set start [[[$path_end path] start_path] pin]
    set clock_pins [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"]
    set launch [get_property [lindex $clock_pins 0] arrival_max_rise]
  }
  return [list $slack $launch $capture]
}

# Longest distance from a macro's read pin to a gate that it drives, in um
proc longest_read_net { cell } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set macro [sta::sta_to_db_inst $cell]
  set longest 0.0
  foreach iterm [$macro getITerms] {
    if { ![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      if { [$load getInst] eq $macro } {
        continue
      }
      lassign [$load getAvgXY] found x y
      set distance [expr { double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu }]
      set longest [expr { max($longest, $distance) }]
    }
  }
  return $longest
}

# Report each bank's clock and its three stages
set out [open $::env(REPORTS_DIR)/bank_stages.rpt w]
puts $out [format "Bank stages at the slow corner (%s), register mean clock arrival %.1f ps" \
  $::env(BANK_STAGES_SOURCE) $register_mean]
puts $out "Clock: the macro's late clock arrival. Capture: the worst return path's capture clock as its check takes it."
puts $out "Launch: the late clock arrival of the worst write path's launch register. Slacks and clocks in ps."
puts $out "Read net: the longest distance from a read pin to a gate that it drives, Manhattan, in um."
puts $out [format "%-5s %8s %8s %8s %8s %8s %8s %8s %8s" Bank Clock Offset Return Capture Write Launch Request "Read net"]
set bank 0
while { [llength [set macro [get_cells -quiet "u_book.gen_bank\\\[$bank\\\].u_bank.u_macro"]]] } {
  set name [get_full_name $macro]
  set clock [get_property [get_pins $name/clk] arrival_max_rise]
  lassign [worst_path -from $macro] return_slack launch capture
  lassign [worst_path -to [get_pins $name/wd_in*]] write_slack write_launch write_capture
  set request_slack [worst_slack [concat [get_pins $name/addr_in*] [get_pins $name/ce_in] [get_pins $name/we_in]]]
  puts $out [format "%-5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $bank $clock [expr { $clock - $register_mean }] \
    $return_slack $capture $write_slack $write_launch $request_slack [longest_read_net $macro]]
  incr bank
}
if { $bank == 0 } {
  utl::error FLW 81 "No bank macro was found."
}
close $out
puts "Bank stages: $bank banks written to $::env(REPORTS_DIR)/bank_stages.rpt"
