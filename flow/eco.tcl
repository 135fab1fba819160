# Lumut-FH ECO stage on the routed database
#
# Reads the detailed route (5_3_fillcell.odb), times it on parasitics
# extracted from its wires (setup at SS also with wires on the reserved M7
# tracks), repairs slew, capacitance, setup and hold there
# (Steiner estimates for the nets that it changes) with sizing, buffers and
# hold cells, legalizes only what changed, routes only the changed nets
# globally and in detail over the wires of the others, writes 5_route.odb
# and 5_route.sdc for the final stage, and times the result on parasitics
# extracted from the written database.

set stage_start [clock seconds]

# Add two setup views at SS with the reserved-track wires
# Review case R13 times the block with a wire on every reserved M7 track,
# setup at SS with that coupling doubled into ground, once with the clock
# nets taken the same way and once with theirs left out. The corners wires
# and wires_clock hold those two views on the slow libraries, so the setup
# repair sees the worse of the two at every endpoint. The trial's ECO,
# repaired without them, read +2.59 ps at SS extracted and -10.89 ps in R13.
set ::env(CORNERS) "slow fast wires wires_clock"
set ::env(WIRES_LIB_FILES) $::env(SLOW_LIB_FILES)
set ::env(WIRES_CLOCK_LIB_FILES) $::env(SLOW_LIB_FILES)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set ::eco_dir [file dirname [file normalize [info script]]]
source [file join $::eco_dir timing_summary.tcl]

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef

# Give each net a name that no instance has
# The clock-tree stage of earlier runs named a buffer and its output net
# alike. A netlist cannot hold both, so the written Verilog did not read
# back, and SPEF node names such as NAME:12 were read as pins of the
# instance NAME, which left those nets without parasitics.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    set new "${name}_net"
    while { [$block findNet $new] ne "NULL" } {
      append new _
    }
    $net rename $new
    incr renamed
  }
}
puts "ECO: $renamed nets renamed apart from their driving instances"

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

# Sign-off's constraints on the built tree, test pins free so that hold
# repair also sees the shift paths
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
extract_routed $::env(RESULTS_DIR)/5_3_fillcell.odb $spef
extract_wires $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco_before_wires
report_corner_timing "ECO before"
report_wires_timing "ECO before"
report_check_types -max_slew -max_capacitance -violators
puts "ECO before: [count_cells hold*] hold buffers"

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

remove_fillers
lassign [snapshot $block] insts_before nets_before

# Open an incremental global route, so that the edits below renew the
# guides of the nets that they touch and the other nets keep their own
source [file join $::eco_dir pre_global_route.tcl]
global_route -start_incremental

# Buffer each scan input at its pin
# The scan chains are stitched after the ports were buffered, so some
# scan inputs reach a scan flop's SI pin with no buffer between.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set scan_buffers 0
for { set chain 0 } { [set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL" } { incr chain } {
  set net [$port getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set bbox [$port getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$bbox xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
  set y [expr { min(max([$bbox yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr scan_buffers
}
puts "ECO: $scan_buffers scan inputs given a buffer"

# Repair on the extracted parasitics, with estimates for what changes
# The extracted parasitics cover only the nets that were routed. Nets that
# the repair made had none (EST-0027, no wire load), so on them a BUFx2 was
# left driving up to 54 fF of new wire, and the closing build's setup at SS
# went from -156.7 ps before this stage to -332.4 ps at sign-off. With the
# estimate source set to placement after the SPEF is read, the nets that
# the repair makes or changes get a Steiner-tree estimate, and the others
# keep their extracted parasitics: on the closing build's database the
# first new buffers then came out as BUFx6f to BUFx16f on 10 to 22 fF of
# estimated wire, against BUFx2 on none.
est::set_parasitics_src placement
report_corner_timing "ECO estimate"
report_wires_timing "ECO estimate"

# Pad the early leaves of the port registers on the routed arrivals
# Sign-off holds every port register within 5% of the period (42.7 ps) of
# the mean register arrival, at every corner. In the closing build of
# 8f84df9, whole gated leaves of the event queue stood 66 to 75 ps early
# once routed, behind chains that the tree stage had built on placement
# estimates. Here each leaf whose earliest port register stands more than
# 70% of the limit before the mean at the slow corner gets BUFx2 pads at
# its clock pin, counted at the 18 ps a pad that the tree stage's padding
# rounds measured at SS (17.5 to 18.7), enough to bring that register
# inside 70% of the limit without taking the leaf's latest register past
# it, and five at most. Late leaves cannot be mended so: they would need an
# earlier tap and a new chain.
source [file join $::eco_dir clock_leaves.tcl]
source [file join $::eco_dir eco_clock.tcl]
set skew_guard [expr { 0.7 * 0.05 * [get_property [get_clocks core_clk] period] }]
lassign [port_register_leaves] port_leaves means
puts [format "ECO port registers before padding: slow %.1f to %.1f ps, fast %.1f to %.1f ps from the mean" \
  {*}[port_offset_range $port_leaves slow] {*}[port_offset_range $port_leaves fast]]
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_pads 0
set padded_leaves 0
dict for {leaf values} $port_leaves {
  set slow [leaf_offsets $values slow]
  set earliest [tcl::mathfunc::min {*}$slow]
  set latest [tcl::mathfunc::max {*}$slow]
  if { $leaf eq "" || $earliest >= -$skew_guard } {
    continue
  }
  set count [expr { min(5, int(ceil((-$skew_guard - $earliest) / 18.0))) }]
  while { $count > 0 && $latest + 18.0 * $count > $skew_guard } {
    incr count -1
  }
  if { $count == 0 } {
    puts [format "ECO port leaf %s left: %.1f to %.1f ps at SS" $leaf $earliest $latest]
    continue
  }
  insert_clock_pads $block $leaf $pad_master $count "clock_port_pad_$padded_leaves"
  puts [format "ECO port leaf %s: %d pads, %.1f to %.1f ps at SS before" $leaf $count $earliest $latest]
  incr port_pads $count
  incr padded_leaves
}
global_connect
sta::delays_invalid
lassign [port_register_leaves] port_leaves means
puts [format "ECO port registers after padding %d leaves with %d buffers: slow %.1f to %.1f ps, fast %.1f to %.1f ps (estimate)" \
  $padded_leaves $port_pads {*}[port_offset_range $port_leaves slow] {*}[port_offset_range $port_leaves fast]]

# Hang the late port leaves on an earlier point of the tree
# In the build of a1c8298 the latest port registers, on clkbuf_leaf_187,
# _146 and _147 of the register tree, stood 79.3 to 82.8 ps after the
# register mean at SS on the first route: those leaves hang 111 to 139 um
# from wire29082, a long-wire buffer of the tree builder's own repair, and
# no other leaf near the mean lies within 40 um of their registers. Each
# such leaf's input moves to the clock-buffer input within 40 um whose
# routed arrival brings its registers nearest the mean (flow/eco_clock.tcl,
# rehang_late_port_leaves); the setup and hold repairs below then see its
# new clock.
puts "ECO: [rehang_late_port_leaves $block $skew_guard] late port leaves hung on an earlier tap"
lassign [port_register_leaves] port_leaves means
puts [format "ECO port registers after the late leaves: slow %.1f to %.1f ps, fast %.1f to %.1f ps (estimate)" \
  {*}[port_offset_range $port_leaves slow] {*}[port_offset_range $port_leaves fast]]

# Delay the registers that capture failing setup paths (useful skew)
# The tree spreads the register arrivals by about 130 ps at SS, and the
# closing build of 8f84df9 failed setup where it ran against the path: its
# worst path, u_book.read_select[4] to u_book.match_word[146], launched at
# 572.5 ps and captured at 501.3 ps on the routed clock, 71.3 ps of skew
# against a slack of -160.2 ps. On the routed arrivals, each register that
# captures a failing path gets pads at its clock pin as far as the paths
# that it starts, its hold (the ECO's hold margin) and the port-skew guard
# allow (flow/eco_clock.tcl, delay_capture_registers). Whole leaves
# were tried first on that build's first route: 14 leaves took 22 pads,
# the worst slack did not move, and the hold of each leaf's least register
# (5 to 23 ps) stopped 23 leaves that captured paths under -40 ps. By
# register, on the same first route after the port-leaf pads: 364 pads
# in three rounds, setup TNS at SS -9,267 to -5,375 ps on estimates, the
# worst slack unchanged (-185.5 ps at bank 15's wd_in[144], an SRAM pin,
# which this leaves alone), and hold TNS at FF -308 to -871 ps, mostly at
# scan inputs, which the hold repair below then treats.
puts "ECO useful skew: [delay_capture_registers $block $pad_master 3 $::env(ECO_HOLD_MARGIN) $skew_guard] pads at capture registers"
lassign [port_register_leaves] port_leaves means
puts [format "ECO port registers after useful skew: slow %.1f to %.1f ps, fast %.1f to %.1f ps (estimate)" \
  {*}[port_offset_range $port_leaves slow] {*}[port_offset_range $port_leaves fast]]

# The hold cells HB1 and HB2 are freed for the hold repair only. Freed
# before repair_design, they served as its long-wire buffers: an HB1 drove
# 77 um of new wire, and after the route the slew reached 1.1 ns and setup
# -419.6 ps at SS, against -156.7 ps before the ECO.
set_dont_use $::env(DONT_USE_CELLS)
set cells_before [llength [$block getInsts]]
set hold_before [count_cells hold*]
# Margins of 10% on slew and capacitance: the ECO's route then loaded
# _58978_/Y with 23.98 fF against the limit of 23.04 (4% over) on a net
# that the repair had judged on its estimate, in the closing build of
# 8f84df9.
repair_design -slew_margin 10 -cap_margin 10 -verbose
# No buffer removal in the setup repair: with the incremental global route
# open, removing a buffer stopped the stage (GRT-0703, no segment at the
# pin). Buffer insertion stays on, since without it the repair left the
# return stage at -77.2 ps on its estimates (match_word[133], sizing and
# swaps only), where the paths need repeaters on their long wires.
# Setup is repaired with a 3 ps margin because the nets that the repair
# makes or changes carry Steiner estimates without the coupling to the
# reserved-track wires. On the routed trial that coupling reached 0.69 fF
# (1.4 fF doubled) on a single net of the worst path in R13.
repair_timing -setup -setup_margin 3 -repair_tns 100 -max_passes 200 -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Mend the hold endpoints that the repair left
# The repair stops with RSZ-0064 where a buffer at the driver would delay
# other loads too: the closing build kept -10.2 ps at FF on bank 9's
# wd_in[207], whose inverter drives six banks. A delay cell goes in front
# of each such load pin alone, where the pin's setup slack at SS allows it.
proc mend_hold { block margin setup_reserve rounds } {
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
        -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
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
puts "ECO: [mend_hold $block $::env(ECO_HOLD_MARGIN) 60 3] delay cells put in front of single hold endpoints"
puts "ECO: [expr { [llength [$block getInsts]] - $cells_before }] cells added, [expr { [count_cells hold*] - $hold_before }] hold buffers"

# Legalize, moving only new and changed cells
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

# Keep the repair's own estimate for the table after the route
set estimate [corner_slacks]
report_corner_timing "ECO estimate before the route"
report_wires_timing "ECO estimate before the route"

# Take the wires off every net whose pins changed or moved
# The other nets keep the first route's wires, so that the extracted
# parasitics that the repair worked on stay true for them. Rerouted in
# full, the third closing build's block went from +1.0 ps of setup at SS
# on the ECO's estimates to -24.9 ps extracted after the route, with 2
# cells resized and 1 buffer added by the setup repair. The old wires are
# intact because the extraction runs in a session of its own. A cell
# sized in place to a master with the same pins (a Vt swap) keeps its
# wires.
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
global_route -end_incremental {*}$res_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route the unwired nets in detail and repair the first route's violations
# A pin whose access point moved with a new neighbour stops the router
# with DRT-1231 where an untouched net's wire still ends on it. That net
# loses its wire too, and the route starts again.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set_propagated_clock [all_clocks]
set route_start [clock seconds]
set route_log $::env(RESULTS_DIR)/5_4_eco_route.log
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
set drc_report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
while { [gets $drc_report line] >= 0 } {
  if { [string match "violation type:*" $line] } {
    incr drc_count
  }
}
close $drc_report
puts "ECO route: [expr { $unwired + $new_nets }] nets routed, $drc_count violations left, $route_time s"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
source [file join $::eco_dir clock_pins.tcl]
require_driven_clock_pins "the ECO"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Time the result on its own wires again, from the database as written
extract_routed $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco_after.spef
extract_wires $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco_after_wires
report_corner_timing "ECO after"
report_wires_timing "ECO after"
report_check_types -max_slew -max_capacitance -violators
puts "ECO after: [count_cells hold*] hold buffers"
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/5_4_eco_worst_setup.rpt
report_checks -path_delay max -scenes {wires wires_clock} -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/5_4_eco_worst_setup_wires.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/5_4_eco_worst_hold.rpt

# Set the ECO's estimate beside the extracted result
set extracted [corner_slacks]
puts "ECO result                               estimate WNS   extracted WNS   estimate TNS   extracted TNS (ps)"
dict for {key values} $estimate {
  lassign $values estimate_worst estimate_total
  lassign [dict get $extracted $key] extracted_worst extracted_total
  puts [format "ECO result: %-30s %12.2f %15.2f %14.2f %15.2f" $key $estimate_worst $extracted_worst \
    $estimate_total $extracted_total]
}
puts "ECO: [expr { $unwired + $new_nets }] nets routed, $drc_count route violations, route $route_time s,\
  stage [expr { [clock seconds] - $stage_start }] s wall time on $::env(NUM_CORES) threads"
