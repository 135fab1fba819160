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

source [file join $::eco_dir eco_procs.tcl]

# The constraints are read after the extracted wires, since the port
# budgets count from the register that at_mean_arrival picks on the
# timing of the moment (flow/eco_mend.tcl), and again after the tap balance.
extract_routed $::env(RESULTS_DIR)/5_3_fillcell.odb $spef
extract_wires $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco_before_wires
eco_constraints
report_corner_timing "ECO before"
report_wires_timing "ECO before"
report_check_types -max_slew -max_capacitance -violators
puts "ECO before: [count_cells hold*] hold buffers"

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

# Balance the core clock's taps on the routed wires (flow/tap_balance.tcl)
# The tree stage balanced them on placement estimates, and the routed
# trial of 50d635a spread the balanced leaves over 68.6 ps at SS, against
# the specification's aim of 50 ps. Taken out ahead of the port-register
# pads and the setup and hold repairs below, which then see the new tree.
source [file join $::eco_dir tap_balance.tcl]
puts "ECO: [balance_taps $block] tap chain buffers taken out"
# The port budgets count from the mean register arrival, which the SDC
# reads off the timing when it is sourced (at_mean_arrival), so the
# constraints are read again on the balanced tree. Without this, on the
# first route of 1cb8262, the repairs below worked on budgets from the
# mean before the balance, 33 ps later, and sign-off then read +6.87 ps
# of setup at SS at evt_data[34] against +11.1 ps without the balance.
eco_constraints
report_corner_timing "ECO estimate after the tap balance"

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
# Setup is repaired with a margin because the nets that the repair
# makes or changes carry Steiner estimates without the coupling to the
# reserved-track wires. On the routed trial that coupling reached 0.69 fF
# (1.4 fF doubled) on a single net of the worst path in R13. The margin is
# 8 ps since release 1.2 may not fall below release 1.1's +7.66 ps at SS,
# and the tap balance above moves paths into that range.
repair_timing -setup -setup_margin 8 -repair_tns 100 -max_passes 200 -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Mend the hold endpoints that the repair left
puts "ECO: [mend_hold $block $::env(ECO_HOLD_MARGIN) 60 3] delay cells put in front of single hold endpoints"
puts "ECO: [expr { [llength [$block getInsts]] - $cells_before }] cells added, [expr { [count_cells hold*] - $hold_before }] hold buffers"

legalize_changes $block $insts_before

# Keep the repair's own estimate for the table after the route
set estimate [corner_slacks]
report_corner_timing "ECO estimate before the route"
report_wires_timing "ECO estimate before the route"

lassign [route_changes $block $insts_before $nets_before 5_4_eco] routed drc_count route_time

write_routed "the ECO"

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
puts "ECO: $routed nets routed, $drc_count route violations, route $route_time s,\
  stage [expr { [clock seconds] - $stage_start }] s wall time on $::env(NUM_CORES) threads"
