# Lumut-FH clock pin check

# List the clock pins that are on no net or on a net without a driver
# A clock pin is a CLK or clk pin, or any input of a cell that drives a
# clock net. Pins named in skip are left out.
proc undriven_clock_pins { block { skip {} } } {
  set undriven {}
  foreach inst [$block getInsts] {
    set drives_clock 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set drives_clock 1
      }
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if { !$drives_clock && $pin ni {CLK clk} } {
        continue
      }
      set name "[$inst getName]/$pin"
      if { $name in $skip } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        lappend undriven "$name (no net)"
        continue
      }
      set driven [expr { [llength [$net getBTerms]] > 0 }]
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driven 1
        }
      }
      if { !$driven } {
        lappend undriven "$name (net [$net getName] has no driver)"
      }
    }
  }
  return $undriven
}

# Stop the stage on an undriven clock pin
# The SRAM clock pins are off the tree on purpose from cts.tcl until
# post_cts.tcl hangs them on it, and clock_pin_skip names them meanwhile.
if { ![info exists ::clock_pin_skip] } {
  set ::clock_pin_skip {}
}
proc require_driven_clock_pins { step } {
  set undriven [undriven_clock_pins [ord::get_db_block] $::clock_pin_skip]
  if { [llength $undriven] } {
    foreach pin [lrange $undriven 0 19] {
      puts "Clock pins: undriven after $step: $pin"
    }
    utl::error FLW 52 "[llength $undriven] clock pins are undriven after $step, first [lindex $undriven 0]."
  }
  puts "Clock pins: every clock pin driven after $step"
}
