# Lumut-FH timing with and without the reserved-track wires

source [file join [file dirname [info script]] load.tcl]

set corner $::env(COUPLING_CORNER)
set side [expr { $::env(COUPLING_CHECK) eq "setup" ? "max" : "min" }]
read_corner_libraries $corner
read_block $::env(COUPLING_ODB)

# Constraints as at sign-off, ahead of the parasitics so that loads count,
# and read again once the parasitics are in: at_mean_arrival picks the
# register that the port budgets count from on the timing of the moment.
# Read only before the SPEF, on the release 1.2 build's final database it
# picked u_book.modify[99], whose routed arrival stands apart from the
# routed mean, and the case read hold at FF as -3.20 ps without the wires
# where sign-off read +10.6 ps.
set ::clock_tree_built 1
read_sdc $::env(COUPLING_SDC)
read_spef $::env(COUPLING_SPEF)
read_sdc $::env(COUPLING_SDC)
puts "Coupling: $::env(COUPLING_CHECK) at the $corner corner with $::env(COUPLING_SPEF)"

proc worst_arrival { pins side } {
  set worst ""
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin arrival_${side}_$edge]
      if { ![string is double -strict $value] || abs($value) > 1e6 } {
        continue
      }
      if { $worst eq "" || ($side eq "max" && $value > $worst) || ($side eq "min" && $value < $worst) } {
        set worst $value
      }
    }
  }
  return $worst
}

# Stage delay of each listed net, from its driver's inputs to its loads
set output [open $::env(COUPLING_RESULT) w]
set worst [expr { $side eq "max" ? [sta::worst_slack_cmd max] : [sta::worst_slack_cmd min] }]
puts $output [format "worst_slack %.3f" [sta::time_sta_ui $worst]]
puts [format "Coupling: worst %s slack %.2f ps" $::env(COUPLING_CHECK) [sta::time_sta_ui $worst]]
set measured 0
set names {}
foreach list $::env(COUPLING_NETS) {
  set input [open $list]
  while { [gets $input line] >= 0 } {
    lappend names [lindex [split $line] 0]
  }
  close $input
}
foreach name [lsort -unique $names] {
  set net [get_nets -quiet $name]
  if { $net eq "" } {
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if { [llength $drivers] != 1 || [llength $loads] == 0 } {
    continue
  }
  set inputs [get_pins -quiet -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]
  set start [worst_arrival $inputs $side]
  set end [worst_arrival $loads $side]
  if { $start eq "" || $end eq "" } {
    continue
  }
  puts $output [format "%s %.3f" $name [expr { $end - $start }]]
  incr measured
}
close $output
puts "Coupling: stage delay of $measured of [llength [lsort -unique $names]] nets written to $::env(COUPLING_RESULT)"
