# Lumut-FH core clock taps balanced on the routed wires
#
# The tree stage (flow/clock_trunk.tcl) delays each early tap of the core
# clock with a chain of BUFx12 ahead of the tap's root, counted on
# placement estimates with clock wires on M5. The route is faster than that
# estimate, and more so on the long trunks to the outer columns: in the
# routed trial of 50d635a the taps' mean register arrivals at SS came out
# 30 to 63 ps under their estimates, and the balanced leaves spread over
# 68.6 ps against the specification's aim of 50 ps (section Clocking and
# resets). A clock wire estimate fitted to that trial's extraction still
# left the taps' errors 22 ps apart, since they follow each chain's own
# route (run record "Tap balance on the routed wires").
#
# Here the ECO reads each tap on the extracted parasitics and takes whole
# delay buffers out of the late taps' chains, as many as bring the taps'
# balanced registers into the narrowest window that whole buffers allow.
# Buffers are only taken out, never added, so the mean insertion can only
# fall. A chain buffer whose output also feeds another load (an earlier
# leaf hung on the chain) stays, with every buffer above it.

# Late arrival of a pin's rising clock edge at the slow corner, in ps
proc tap_slow_arrival { pin } {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $arrivals core_clk slow] } {
    utl::error FLW 67 "Tap balance: no core_clk arrival at SS at [get_full_name $pin]."
  }
  return [sta::time_sta_ui [dict get $arrivals core_clk slow]]
}

# Driver instance of a net, or NULL
proc tap_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Register clock pins below a tap through the tree's own cells
# The walk passes the tap's leaves and groups (clock_trunk_*), the leaf
# padding of the tree stage (clock_pad_N_N) and clock gates, and stops at
# every other buffer (write-copy pads, SRAM branches, late and ingress
# leaves), whose registers are offset on purpose. These are the balanced
# leaves of make signoff-clock-tree.
proc tap_balanced_pins { net } {
  set pins {}
  set nets [list $net]
  while { [llength $nets] } {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$inst getName]
        if { [$master isBlock] } {
          continue
        }
        if { [string match ICG* [$master getName]] } {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif { [regexp {^clock_trunk_|^clock_pad_\d+_\d+$} $name] } {
          lappend next [[$inst findITerm Y] getNet]
        } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
          lappend pins [get_pins "$name/CLK"]
        }
      }
    }
    set nets [lsearch -all -inline -not -exact $next NULL]
  }
  return $pins
}

# Delay buffers ahead of a tap's root that may come out, nearest first
# Each is a BUFx12 of the tree stage's trunk (clock_trunk_N) whose output
# drives the next cell down the chain alone.
proc tap_chain { tap_net } {
  set root [tap_driver $tap_net]
  set chain {}
  set net [[$root findITerm A] getNet]
  while { 1 } {
    set driver [tap_driver $net]
    if { $driver eq "NULL" || [[$driver getMaster] getName] ne "BUFx12_ASAP7_75t_L"
         || ![regexp {^clock_trunk_\d+$} [$driver getName]] || [llength [$net getITerms]] != 2 } {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Take a chain buffer out: its load moves to its input net
proc tap_remove_buffer { block buffer } {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  foreach iterm $loads {
    $iterm connect $input_net
  }
}

# Balance the taps; returns the number of buffers taken out
proc balance_taps { block } {
  # The arrivals are read off the timing graph, so bring it up to date
  sta::worst_slack_cmd max
  set taps {}
  foreach net [$block getNets] {
    if { [regexp {^clock_root_core_clk_tap\d+$} [$net getName]] } {
      lappend taps $net
    }
  }
  if { [llength $taps] == 0 } {
    utl::error FLW 68 "Tap balance: no core_clk tap net."
  }

  # Each tap's balanced registers, and the arrival that each count of
  # chain buffers taken out would save, from the buffers' own delays
  set rows {}
  foreach net $taps {
    set arrivals [lmap pin [tap_balanced_pins $net] { tap_slow_arrival $pin }]
    if { [llength $arrivals] == 0 } {
      continue
    }
    set chain [tap_chain $net]
    set savings [list 0.0]
    set saved 0.0
    foreach buffer $chain {
      set name [$buffer getName]
      set saved [expr { $saved + [tap_slow_arrival [get_pins $name/Y]] - [tap_slow_arrival [get_pins $name/A]] }]
      lappend savings $saved
    }
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    lappend rows [list $net $chain $savings $mean [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }

  # Try each target mean over the taps' range in steps of 0.5 ps: each tap
  # takes out the count whose mean lands nearest the target, and the
  # target whose registers span the narrowest window wins, the lower
  # target on a tie
  set low [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 3 }]]
  set high [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 3 }]]
  set best ""
  for { set target [expr { $low - 30.0 }] } { $target <= $high } { set target [expr { $target + 0.5 }] } {
    set counts {}
    set earliest ""
    set latest ""
    foreach row $rows {
      lassign $row net chain savings mean first last
      set count 0
      set error [expr { abs($mean - $target) }]
      for { set k 1 } { $k < [llength $savings] } { incr k } {
        set after [expr { abs($mean - [lindex $savings $k] - $target) }]
        if { $after < $error } {
          set count $k
          set error $after
        }
      }
      set saved [lindex $savings $count]
      lappend counts $count
      set first [expr { $first - $saved }]
      set last [expr { $last - $saved }]
      if { $earliest eq "" || $first < $earliest } {
        set earliest $first
      }
      if { $latest eq "" || $last > $latest } {
        set latest $last
      }
    }
    set window [expr { $latest - $earliest }]
    if { $best eq "" || $window < [lindex $best 0] - 0.05 } {
      set best [list $window $target $counts $earliest $latest]
    }
  }
  lassign $best window target counts earliest latest

  # Report and edit
  set before_first [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 4 }]]
  set before_last [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 5 }]]
  set removed 0
  set weighted_before 0.0
  set weighted_after 0.0
  set registers 0
  foreach row $rows count $counts {
    lassign $row net chain savings mean first last size
    set saved [lindex $savings $count]
    puts [format "Tap balance: %-28s %4d registers, mean %6.1f ps at SS, %d of %d chain buffers out, %6.1f ps after (estimate)" \
      [$net getName] $size $mean $count [llength $chain] [expr { $mean - $saved }]]
    set weighted_before [expr { $weighted_before + $mean * $size }]
    set weighted_after [expr { $weighted_after + ($mean - $saved) * $size }]
    incr registers $size
    foreach buffer [lrange $chain 0 [expr { $count - 1 }]] {
      tap_remove_buffer $block $buffer
      incr removed
    }
  }
  puts [format "Tap balance: %d buffers out of %d taps' chains; balanced registers at SS %.1f to %.1f ps, mean %.1f ps\
    before, %.1f to %.1f ps, mean %.1f ps after on the buffers' own delays" $removed [llength $rows] \
    $before_first $before_last [expr { $weighted_before / $registers }] $earliest $latest \
    [expr { $weighted_after / $registers }]]
  global_connect
  sta::delays_invalid
  return $removed
}
