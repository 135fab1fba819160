# Lumut-FH paths from the input ports to the clock-gate enables
#
# Times the final database at the slow corner on its own extracted SPEF,
# in func mode, and reports every path from an input port to the enable
# pin of a clock gate. No port may reach a clock-gate enable through logic
# in the same cycle, so the stage fails when it finds one. The pin pattern
# GATE_ENABLE_PINS (default */ENA of every ICG cell) can be set to any
# other pins to see the check fire. GATE_ENABLE_DESIGN (for example
# 1_synth.odb) times an earlier stage's database with its own SDC instead,
# without parasitics, which is enough to find the paths.

if { [info exists ::env(GATE_ENABLE_DESIGN)] && $::env(GATE_ENABLE_DESIGN) ne "" } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(GATE_ENABLE_DESIGN) [file rootname $::env(GATE_ENABLE_DESIGN)].sdc
} else {
  source [file join [file dirname [info script]] final_timing.tcl]
}

set block [ord::get_db_block]
if { [info exists ::env(GATE_ENABLE_PINS)] && $::env(GATE_ENABLE_PINS) ne "" } {
  set pins [get_pins $::env(GATE_ENABLE_PINS)]
} else {
  set pins {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend pins [get_pins "[$inst getName]/ENA"]
    }
  }
}
if { [llength $pins] == 0 } {
  utl::error FLW 81 "No clock-gate enable pins found."
}
set ports [all_inputs]
puts "Gate enables: [llength $pins] pins, [llength $ports] input ports, func mode, slow corner"

set rpt $::env(REPORTS_DIR)/gate_enable_paths.rpt
set paths [find_timing_paths -from $ports -to $pins -path_delay max -scenes slow -unconstrained \
  -group_path_count 100000 -endpoint_path_count 1]
set fh [open $rpt w]
puts $fh "Paths from input ports to clock-gate enable pins, func mode, slow corner"
puts $fh "[llength $pins] enable pins, [llength $ports] input ports, [llength $paths] paths"
close $fh
if { [llength $paths] > 0 } {
  report_checks -from $ports -to $pins -path_delay max -scenes slow -unconstrained \
    -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 >> $rpt
  report_checks -from $ports -to $pins -path_delay max -scenes slow -unconstrained \
    -format full_clock_expanded -digits 1 >> $rpt
}
puts "Gate enables: [llength $paths] paths from input ports, written to $rpt"
if { [llength $paths] > 0 } {
  utl::error FLW 82 "[llength $paths] input ports reach a clock-gate enable in the same cycle."
}
