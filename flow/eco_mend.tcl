# Lumut-FH ECO mend on the routed block

set stage_start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::eco_dir [file dirname [file normalize [info script]]]
source [file join $::eco_dir timing_summary.tcl]
source [file join $::eco_dir eco_procs.tcl]
set block [ord::get_db_block]

# Time the ECO's result on its own wires
# The ECO repairs hold on Steiner estimates for the nets that it makes, and
# their routed wires came out with less delay: in the routed trial of the
# RTL of afd8557, hold at FF went from +12.0 ps on the ECO's estimate to
# -7.1 ps extracted, and sign-off read -4.1 ps at s_axis_tvalid to
# u_parser.u_ingress.ingress_stall. Two hold buffers drove 330 ps of slew
# at SS against the limit of 320. This round mends only such endpoints
# and drivers, on the extracted parasitics, and routes what it changes.
set margin $::env(ECO_MEND_HOLD_MARGIN)
# The constraints are read once the extracted wires are: at_mean_arrival
# picks the register nearest the mean clock arrival on the timing of the
# moment, and the port budgets count from that register. Read before the
# SPEF, in the release 1.2 build it picked a register (u_book.modify[99])
# whose routed arrival stood apart from the routed mean, and this round
# read setup at SS as -8.67 ps and hold at FF as -1.83 ps where sign-off
# read +14.98 ps and +10.6 ps; 66 of the 97 delay cells that it put went
# to ingress D pins on port paths.
extract_routed $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_5_eco_mend_before.spef
eco_constraints
report_corner_timing "ECO mend before"
report_check_types -max_slew -max_capacitance -violators
set hold_ends [llength [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $margin]]
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
puts "ECO mend: $hold_ends hold endpoints under $margin ps at FF, $slew_pins slew and $cap_pins capacitance violators"
if { $hold_ends == 0 && $slew_pins == 0 && $cap_pins == 0 } {
  puts "ECO mend: nothing to mend, 5_route.odb kept"
  exit
}

# Repair slew and hold on the extracted wires
# New nets get Steiner estimates, as in the ECO.
remove_fillers
lassign [snapshot $block] insts_before nets_before
source [file join $::eco_dir pre_global_route.tcl]
global_route -start_incremental
est::set_parasitics_src placement
set hold_before [count_cells hold*]
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10 -verbose
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}]
puts "ECO mend: [mend_hold $block $margin 40 3 hold_last] delay cells put in front of hold endpoints"
legalize_changes $block $insts_before
report_corner_timing "ECO mend estimate"

lassign [route_changes $block $insts_before $nets_before 5_5_eco_mend] routed drc_count route_time
write_routed "the ECO mend"

# Time the mended block on its own wires
extract_routed $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_5_eco_mend_after.spef
report_corner_timing "ECO mend after"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/5_5_eco_mend_worst_hold.rpt
puts "ECO mend: [expr { [count_cells hold*] - $hold_before }] hold cells added, [count_cells hold*] in all"
puts "ECO mend: $routed nets routed, $drc_count route violations, route $route_time s,\
  stage [expr { [clock seconds] - $stage_start }] s wall time on $::env(NUM_CORES) threads"
