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
# delay buffers out of the late taps' chains: of the counts that keep the
# taps' balanced registers within tap_window_limit, those with the lowest
# mean win. Buffers are only taken out, never added, so the mean insertion
# can only fall. The top buffer of each chain, which the trunk node drives
# over the branch wire, stays: with it out, the root itself takes that
# wire's slow edge, and in the build of cb30f9a the taps whose whole chain
# came out arrived 16 to 20 ps after the balance's estimate (run record
# "Tap balance at a lower mean: trial build of cb30f9a"). The tree stage
# hangs some SRAM branches on a chain buffer's output (flow/post_cts.tcl).
# A buffer taken out hands all its loads to its input net, so such a branch
# moves with its tap and keeps its offset from the tap's registers, as the
# branches hung below the tap's root do.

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
# Each is a BUFx12 of the tree stage's trunk (clock_trunk_N). Its output
# may also feed another load hung on the chain, such as an SRAM branch.
# The chain's top buffer is left out of the list: it stays.
proc tap_chain { tap_net } {
  set root [tap_driver $tap_net]
  set chain {}
  set net [[$root findITerm A] getNet]
  while { 1 } {
    set driver [tap_driver $net]
    if { $driver eq "NULL" || [[$driver getMaster] getName] ne "BUFx12_ASAP7_75t_L"
         || ![regexp {^clock_trunk_\d+$} [$driver getName]] } {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return [lrange $chain 0 end-1]
}

# Take a chain buffer out: its loads move to its input net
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

# Each tap's row: net, chain, the arrival that taking out each count of
# chain buffers saves at the root's input (from the arrivals at the root's
# input and at each buffer's input), and its balanced registers' mean,
# earliest, latest and count at SS
proc tap_rows { block } {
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
  set rows {}
  foreach net $taps {
    set arrivals [lmap pin [tap_balanced_pins $net] { tap_slow_arrival $pin }]
    if { [llength $arrivals] == 0 } {
      continue
    }
    set chain [tap_chain $net]
    set root_input [tap_slow_arrival [get_pins "[[tap_driver $net] getName]/A"]]
    set savings [list 0.0]
    foreach buffer $chain {
      lappend savings [expr { $root_input - [tap_slow_arrival [get_pins "[$buffer getName]/A"]] }]
    }
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    lappend rows [list $net $chain $savings $mean [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }
  return $rows
}

# The counts that land each tap's mean nearest a target, and the window
# and register-weighted mean that they give
proc tap_plan { rows target } {
  set counts {}
  set earliest ""
  set latest ""
  set weighted 0.0
  set registers 0
  foreach row $rows {
    lassign $row net chain savings mean first last size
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
    set weighted [expr { $weighted + ($mean - $saved) * $size }]
    incr registers $size
  }
  return [list [expr { $latest - $earliest }] $counts $earliest $latest [expr { $weighted / $registers }]]
}

# Widest window of the balanced registers at SS that the balance may take
# for a lower mean. The specification aims the core clock at a mean of at
# most 350 ps and a spread of at most 50 ps at SS (section Clocking and
# resets). Taking the narrowest window, the release 1.3 build ended at a
# spread of 37.0 ps and a mean of 407.6 ps. The limit keeps 5 ps of the
# aim for what the route of the changed nets and the later steps add: in
# release 1.2 the window grew from the balance's 45.3 ps to 46.8 ps on the
# final database (run record "Tap balance on the routed wires").
set ::tap_window_limit 45.0

# Balance the taps; returns the number of buffers taken out
proc balance_taps { block } {
  set rows [tap_rows $block]

  # Try each target mean from the lowest that the chains reach to the
  # latest tap in steps of 0.5 ps: each tap takes the count whose mean lands
  # nearest the target. Of the targets whose registers span at most
  # tap_window_limit, the one with the lowest mean wins, so that the spread
  # that the aim allows buys mean insertion; with none, the narrowest window
  # wins, the lower target on a tie.
  set low [tcl::mathfunc::min {*}[lmap row $rows { expr { [lindex $row 3] - [lindex $row 2 end] } }]]
  set high [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 3 }]]
  set narrowest ""
  set lowest ""
  for { set target $low } { $target <= $high } { set target [expr { $target + 0.5 }] } {
    set plan [tap_plan $rows $target]
    if { $narrowest eq "" || [lindex $plan 0] < [lindex $narrowest 0] - 0.05 } {
      set narrowest $plan
    }
    if { [lindex $plan 0] <= $::tap_window_limit && ($lowest eq "" || [lindex $plan 4] < [lindex $lowest 4] - 0.05) } {
      set lowest $plan
    }
  }
  set best [expr { $lowest ne "" ? $lowest : $narrowest }]
  puts [format "Tap balance: narrowest window %.1f ps at a mean of %.1f ps; %s" [lindex $narrowest 0] [lindex $narrowest 4] \
    [expr { $lowest eq "" ? "no window within [format %.1f $::tap_window_limit] ps" : \
      [format "lowest mean within %.1f ps: %.1f ps over %.1f ps" $::tap_window_limit [lindex $lowest 4] [lindex $lowest 0]] }]]
  lassign $best window counts earliest latest mean_after

  # Report and edit
  set before_first [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 4 }]]
  set before_last [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 5 }]]
  set removed 0
  set weighted_before 0.0
  set registers 0
  foreach row $rows count $counts {
    lassign $row net chain savings mean first last size
    puts [format "Tap balance: %-28s %4d registers, mean %6.1f ps at SS, %d of %d chain buffers out, %6.1f ps after\
      (estimate)" [$net getName] $size $mean $count [llength $chain] [expr { $mean - [lindex $savings $count] }]]
    set weighted_before [expr { $weighted_before + $mean * $size }]
    incr registers $size
    foreach buffer [lrange $chain 0 [expr { $count - 1 }]] {
      tap_remove_buffer $block $buffer
      incr removed
    }
  }
  puts [format "Tap balance: %d buffers out of %d taps' chains; balanced registers at SS %.1f to %.1f ps, mean %.1f ps\
    before, %.1f to %.1f ps, mean %.1f ps after on the arrivals along the chains" $removed [llength $rows] \
    $before_first $before_last [expr { $weighted_before / $registers }] $earliest $latest $mean_after]
  global_connect
  sta::delays_invalid
  return $removed
}
