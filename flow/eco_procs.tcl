# Lumut-FH ECO procedures

source [file join $::eco_dir clock_pins.tcl]

# Sign-off's constraints on the built tree, test pins free so that hold
# repair also sees the shift paths
proc eco_constraints { } {
  set ::clock_tree_built 1
  source $::env(LUMUT_SDC_FILE)
  unset_case_analysis [get_ports {scan_en test_mode}]
  # In shift mode the tester drives core_rst_n through the synchronizer's
  # bypass as an input on core_clk, with a minimum delay of zero at the mean
  # register clock arrival, so hold and removal from it count there. The
  # functional constraints leave them out, since there the reset is
  # asynchronous, and the closing build missed removal by 81.8 ps at SS and
  # hold by 40.8 ps at FF in shift mode. The repair takes the shift-mode
  # bound. The delay that this adds only postpones the reset's assertion in
  # function, whose set_max_delay of one period still holds.
  set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
  unset_path_exceptions -hold -from [get_ports core_rst_n]
}

# Time a routed database on its own wires
# Extraction runs in a session of its own (flow/extract.tcl), on the
# database as written to disk, since it rewrites the wires of the database
# that it reads.
proc extract_routed { odb spef } {
  set script [file join $::eco_dir extract.tcl]
  set ::env(LUMUT_EXTRACT_ODB) $odb
  set ::env(LUMUT_EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_splash -no_init -threads $::env(NUM_CORES) -exit $script >@ stdout 2>@ stderr
  read_spef $spef
}

# Time the two setup views with the reserved-track wires
# The wires are drawn and extracted in a session of their own by the
# review's own script (flow/handoff/coupling_extract.tcl), and their
# coupling is folded into ground by flow/handoff/coupling_spef.py.
proc extract_wires { odb work } {
  file mkdir $work
  set ::env(COUPLING_ODB) $odb
  set ::env(COUPLING_WORK) $work
  set ::env(COUPLING_WIRES) 1
  set ::env(COUPLING_SPEF) $work/wires.spef
  set scripts [file join $::eco_dir handoff]
  exec $::env(OPENROAD_EXE) -no_splash -no_init -threads $::env(NUM_CORES) -exit $scripts/coupling_extract.tcl \
    >@ stdout 2>@ stderr
  set fold "python3 $scripts/coupling_spef.py $work/wires.spef --factor 2"
  exec sh -c "$fold --output $work/wires_setup.spef & first=\$!; \
    $fold --clock-nets $work/clock_nets.txt --clock-factor 0 --output $work/wires_setup_clock.spef && wait \$first" \
    >@ stdout 2>@ stderr
  read_spef -corner wires $work/wires_setup.spef
  read_spef -corner wires_clock $work/wires_setup_clock.spef
}

# Print setup at SS in the two views with the wires
proc report_wires_timing { stage } {
  foreach corner {wires wires_clock} label {"x2" "x2, clock x0"} {
    set scene [sta::find_scene $corner]
    puts [format "%s: slow setup, wires %-12s WNS %8.2f ps  TNS %10.2f ps" $stage $label \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  }
}

# Record every instance's place and cell, and every net's pins
proc snapshot { block } {
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  }
  return [list $insts $nets]
}

# Read the worst slack and total negative slack of each corner and check,
# and of setup in the views with the wires
proc corner_slacks { } {
  set slacks {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
      dict set slacks "$corner $check" [list [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  foreach corner {wires wires_clock} label {"slow setup, wires x2" "slow setup, wires x2, clock x0"} {
    set scene [sta::find_scene $corner]
    dict set slacks $label [list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  }
  return $slacks
}

# Check that two masters have the same pins in the same places
proc same_pins { db first second } {
  set first [$db findMaster $first]
  set second [$db findMaster $second]
  if { [$first getWidth] != [$second getWidth] || [llength [$first getMTerms]] != [llength [$second getMTerms]] } {
    return 0
  }
  foreach mterm [$first getMTerms] {
    set other [$second findMTerm [$mterm getName]]
    if { $other eq "NULL" } {
      return 0
    }
    set box [$mterm getBBox]
    set other_box [$other getBBox]
    foreach side {xMin yMin xMax yMax} {
      if { [$box $side] != [$other_box $side] } {
        return 0
      }
    }
  }
  return 1
}

# Mend the hold endpoints that the repair left
# The repair stops with RSZ-0064 where a buffer at the driver would delay
# other loads too: the closing build kept -10.2 ps at FF on bank 9's
# wd_in[207], whose inverter drives six banks. A delay cell goes in front
# of each such load pin alone, where the pin's setup slack at SS allows it.
proc mend_hold { block margin setup_reserve rounds { prefix hold_mend } } {
  set mended 0
  set cell [lindex [get_lib_cells HB1xp67_ASAP7_75t_L] 0]
  for { set round 1 } { $round <= $rounds } { incr round } {
    # Read every endpoint first: an insertion invalidates the path ends
    set ends {}
    foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
      set hold [get_property $end slack]
      if { $hold < $margin } {
        lappend ends [list [get_full_name [get_property $end endpoint]] $hold]
      }
    }
    set done 0
    foreach end $ends {
      lassign $end name hold
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      if { ![string is double -strict $setup] } {
        utl::error FLW 61 "ECO hold mend: no setup slack at $name ($setup)."
      }
      if { $setup < $setup_reserve } {
        puts [format "ECO hold mend: %s left, hold %.1f ps, setup %.1f ps" $name $hold $setup]
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set box [$iterm getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2000.0 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
        -buffer_name ${prefix}_$mended -net_name ${prefix}_net_$mended
      puts [format "ECO hold mend: %s, hold %.1f ps, setup %.1f ps" $name $hold $setup]
      incr mended
      incr done
    }
    if { $done == 0 } {
      break
    }
  }
  return $mended
}

# Legalize, moving only new and changed cells
proc legalize_changes { block insts_before } {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $insts_before $name] && [$inst getPlacementStatus] eq "PLACED" } {
      lassign [dict get $insts_before $name] x y master
      if { $master eq [[$inst getMaster] getName] } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Take the wires off every net whose pins changed or moved
# The other nets keep the first route's wires, so that the extracted
# parasitics that the repair worked on stay true for them. Rerouted in
# full, the third closing build's block went from +1.0 ps of setup at SS
# on the ECO's estimates to -24.9 ps extracted after the route, with 2
# cells resized and 1 buffer added by the setup repair. The old wires are
# intact because the extraction runs in a session of its own. A cell
# sized in place to a master with the same pins (a Vt swap) keeps its
# wires. The stem names the route's log and reports.
proc route_changes { block insts_before nets_before stem } {
  lassign [snapshot $block] insts_after nets_after
  set touched {}
  set swapped 0
  dict for {name state} $insts_after {
    if { [dict exists $insts_before $name] } {
      set before [dict get $insts_before $name]
      if { $before eq $state } {
        continue
      }
      lassign $before x y master orient
      lassign $state new_x new_y new_master new_orient
      if { $x == $new_x && $y == $new_y && $orient eq $new_orient && [same_pins [ord::get_db] $master $new_master] } {
        incr swapped
        continue
      }
    }
    dict set touched $name 1
  }
  dict for {name state} $insts_before {
    if { ![dict exists $insts_after $name] } {
      dict set touched $name 1
    }
  }
  set unwired 0
  set new_nets 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $nets_before $name] } {
      incr new_nets
    }
    set changed [expr { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name] }]
    if { !$changed } {
      foreach iterm [$net getITerms] {
        if { [dict exists $touched [[$iterm getInst] getName]] } {
          set changed 1
          break
        }
      }
    }
    if { $changed && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "ECO: [dict size $touched] cells new, moved, resized or removed, $swapped swapped in place; $unwired nets unwired, $new_nets new nets"

  # Route the changed nets globally
  set res_aware {}
  append_env_var res_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0
  global_route -end_incremental {*}$res_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_${stem}.rpt

  # Route the unwired nets in detail and repair the first route's violations
  # A pin whose access point moved with a new neighbour stops the router
  # with DRT-1231 where an untouched net's wire still ends on it. That net
  # loses its wire too, and the route starts again.
  set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_${stem}.log \
    -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  set_propagated_clock [all_clocks]
  set route_start [clock seconds]
  set route_log $::env(RESULTS_DIR)/${stem}_route.log
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { tee -file $route_log [list detailed_route {*}$route_args] } message] } {
      break
    }
    set log [open $route_log]
    set text [read $log]
    close $log
    if { $attempt == 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name] } {
      utl::error FLW 62 "ECO detailed route failed: $message"
    }
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr { $split - 1 }]]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if { $inst eq "NULL" } {
      utl::error FLW 63 "ECO detailed route: no instance for pin $pin_name."
    }
    set net [[$inst findITerm [string range $pin_name [expr { $split + 1 }] end]] getNet]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
    puts "ECO: DRT-1231 at $pin_name, [$net getName] unwired, route attempt [expr { $attempt + 1 }]"
  }
  set route_time [expr { [clock seconds] - $route_start }]
  if { ![design_is_routed] } {
    utl::error FLW 60 "The ECO left nets unrouted."
  }
  set drc_count 0
  set drc_report [open $::env(REPORTS_DIR)/${stem}_drc.rpt]
  while { [gets $drc_report line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr drc_count
    }
  }
  close $drc_report
  puts "ECO route: [expr { $unwired + $new_nets }] nets routed, $drc_count violations left, $route_time s"
  return [list [expr { $unwired + $new_nets }] $drc_count $route_time]
}

# Fill, check the clock pins and write the routed block
proc write_routed { step } {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  require_driven_clock_pins $step
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
}
