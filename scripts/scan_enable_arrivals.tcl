# Arrival of a scan_en change at every SE pin of a routed block, one corner a session
#
# Neither timing mode times scan_en, since both hold it by case analysis. This
# script drops that case analysis from the functional SDC, launches scan_en at
# the core clock's edge with no input delay, and reports the earliest and the
# latest arrival at the scan flops' SE pins and at the clock gates' SE pins,
# with the parasitics of the hand-off SPEF. Run it in the flow's environment:
#
#   make orfs-run RUN_SCRIPT=$PWD/scripts/scan_enable_arrivals.tcl RUN_LOG_NAME_STEM=scan_enable_slow \
#     NUM_CORES=2 PROBE_CORNER=slow PROBE_ODB=build/flow/results/asap7/lumut_fh/banks20/6_final.odb \
#     PROBE_SPEF=build/handoff/views/lumut_fh_slow.spef
#
# It stops with an error when a file is missing or when it finds no SE pin.

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow handoff load.tcl]
set corner $::env(PROBE_CORNER)
foreach name {PROBE_ODB PROBE_SPEF} {
  if { ![file exists $::env($name)] } {
    error "$name: $::env($name) is missing."
  }
}
read_corner_libraries $corner
read_block $::env(PROBE_ODB)
set ::clock_tree_built 1
read_sdc [file join $root constraints func.sdc]
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]
read_spef $::env(PROBE_SPEF)

foreach kind {flops gates} {
  set pins {}
  foreach pin [get_pins -hierarchical */SE] {
    set is_gate [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]
    if { ($kind eq "gates") == $is_gate } {
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    error "No SE pin of the $kind found."
  }
  set latest -1e9
  set earliest 1e9
  foreach pin $pins {
    set late [expr { max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }]
    set early [expr { min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) }]
    if { $late > $latest } {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if { $early < $earliest } {
      set earliest $early
      set earliest_pin [get_full_name $pin]
    }
  }
  puts [format "Scan enable %s: %d SE pins of the %s, earliest %.1f ps at %s, latest %.1f ps at %s" \
    $corner [llength $pins] $kind $earliest $earliest_pin $latest $latest_pin]
}
