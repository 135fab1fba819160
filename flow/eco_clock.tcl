# Lumut-FH clock edits of the ECO stage on routed arrivals
#
# Uses the procedures of flow/clock_leaves.tcl. Both procedures below
# time on whatever parasitics the session holds: in the ECO stage, the
# first route's extracted wires, with estimates for the nets they make.

# Delay the clock of registers that capture failing setup paths
# Each round puts BUFx2 pads in front of the clock pin of every register
# whose D pin ends a setup path with negative slack at SS (in any of the
# setup views of flow/eco.tcl), as many as it
# needs at about 18 ps a pad at SS, as far as the setup of the paths that
# the register starts (kept at zero or more), the hold at its D pin (kept
# at the hold margin or more, at about 11 ps a pad at FF) and, for a port
# register, the port-skew guard allow; two pads a round and four a
# register at most. Returns the number of pads.
proc delay_capture_registers { block master rounds hold_margin guard } {
  set added 0
  set pads {}
  for { set round 1 } { $round <= $rounds } { incr round } {
    lassign [port_register_leaves] port_leaves means offsets
    # Read every endpoint first: an insertion invalidates the path ends
    # Setup at SS counts with and without the reserved-track wires, and an
    # endpoint that fails in more than one view keeps its worst slack.
    set worst {}
    foreach end [find_timing_paths -path_delay max -scenes {slow wires wires_clock} -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
      set pin [get_property $end endpoint]
      if { [get_property $pin lib_pin_name] ne "D" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { ![regexp {^(SDF|DFF)} [get_property $cell ref_name]] } {
        continue
      }
      set name [get_full_name $pin]
      set slack [get_property $end slack]
      if { ![dict exists $worst $name] || $slack < [dict get $worst $name] } {
        dict set worst $name $slack
      }
    }
    set ends [lsort -real -index 1 [lmap {name slack} $worst { list $name $slack }]]
    set padded 0
    set left 0
    foreach entry $ends {
      lassign $entry name setup
      set pin [get_pins $name]
      set cell [get_cells -of_objects $pin]
      set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      set hold [get_property $pin slack_min]
      set launch 1e6
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $output slack_max]
        if { [string is double -strict $slack] } {
          set launch [expr { min($launch, $slack) }]
        }
      }
      if { ![string is double -strict $hold] } {
        set hold 1e6
      }
      set clock_name [get_full_name $clock_pin]
      set done [expr { [dict exists $pads $clock_name] ? [dict get $pads $clock_name] : 0 }]
      set count [expr { min(2, 4 - $done, int(ceil(-$setup / 18.0)), int(floor($launch / 18.0)),
        int(floor(($hold - $hold_margin) / 11.0))) }]
      if { [dict exists $offsets $clock_name] } {
        set count [expr { min($count, int(floor(($guard - [dict get $offsets $clock_name]) / 18.0))) }]
      }
      if { $count <= 0 } {
        incr left
        if { $round == 1 && $setup < -60.0 } {
          puts [format "ECO useful skew: %s left, setup %.1f ps, paths started %.1f ps, hold %.1f ps" \
            $name $setup $launch $hold]
        }
        continue
      }
      for { set i 0 } { $i < $count } { incr i } {
        set iterm [sta::sta_to_db_pin $clock_pin]
        set box [$iterm getBBox]
        insert_buffer -buffer_cell [lindex [get_lib_cells [$master getName]] 0] -load_pins [list $clock_pin] \
          -location [list [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }]] \
          -buffer_name clock_skew_pad_$::skew_pads -net_name clock_skew_pad_net_$::skew_pads
        [[sta::sta_to_db_pin $clock_pin] getNet] setSigType CLOCK
        incr ::skew_pads
      }
      dict set pads $clock_name [expr { $done + $count }]
      incr added $count
      incr padded
    }
    global_connect
    # Delays of the new pads' nets are not updated incrementally: without
    # this, the worst slack read -791.7 ps at SS where the paths read
    # -185.5 ps (with pads made by insert_buffer and by odb alike)
    sta::delays_invalid
    puts "ECO useful skew: round $round, [llength $ends] failing register endpoints, $padded delayed, $left left,\
      $added pads in all"
    report_corner_timing "ECO useful skew round $round"
    if { $padded == 0 } {
      break
    }
  }
  return $added
}
set ::skew_pads 0

# Hang late leaves of port registers on an earlier point of the tree
# A leaf buffer of the core_clk tree (clkbuf_leaf_*) whose port registers
# stand more than the guard after the register mean at SS moves its input
# to the clock-buffer input within 40 um, on the ungated tree, whose
# arrival plus 0.3 ps a um of new wire brings those registers nearest the
# mean, if that leaves them inside the guard. Returns the leaves moved.
proc rehang_late_port_leaves { block guard } {
  set dbu [$block getDbUnitsPerMicron]
  lassign [port_register_leaves] leaves means offsets
  set taps {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ BUF*"] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK" } {
      continue
    }
    # Buffers of the ungated core_clk tree only: the tree builder's, and
    # the tree stage's pads and chains, which stand ahead of the leaves
    set name [[$iterm getInst] getName]
    if { ![string match clkbuf_*_clock_root_core_clk* $name] && ![regexp {^clock_(pad|late|sram)_} $name] } {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if { [dict exists $arrivals core_clk] } {
      lassign [$iterm getAvgXY] found x y
      lappend taps [list $iterm $x $y [sta::time_sta_ui [dict get $arrivals core_clk slow]]]
    }
  }
  set moved 0
  dict for {leaf values} $leaves {
    set latest [tcl::mathfunc::max {*}[leaf_offsets $values slow]]
    set earliest [tcl::mathfunc::min {*}[leaf_offsets $values slow]]
    if { $latest <= $guard } {
      continue
    }
    if { ![string match clkbuf_leaf_* $leaf] } {
      if { $latest > $guard / 0.7 } {
        puts [format "ECO late port leaf %s left: %.1f ps at SS, not a leaf buffer" $leaf $latest]
      }
      continue
    }
    set input [[$block findInst $leaf] findITerm A]
    set input_net [$input getNet]
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [[get_pins $leaf/A] vertices] 0] rise] core_clk slow]]
    lassign [$input getAvgXY] found x y
    set best ""
    foreach tap $taps {
      lassign $tap iterm tx ty tap_arrival
      set distance [expr { double(abs($tx - $x) + abs($ty - $y)) / $dbu }]
      if { $distance > 40.0 || [$iterm getNet] eq $input_net || [[$iterm getInst] getName] eq $leaf } {
        continue
      }
      set shift [expr { $tap_arrival + 0.3 * $distance - $arrival }]
      set error [expr { abs(($latest + $earliest) / 2.0 + $shift) }]
      if { $latest + $shift <= $guard && $earliest + $shift >= -$guard && ($best eq "" || $error < $best_error) } {
        set best $tap
        set best_error $error
        set best_shift $shift
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      puts [format "ECO late port leaf %s left: %.1f ps at SS, no tap within 40 um brings it inside %.1f ps" \
        $leaf $latest $guard]
      continue
    }
    set net [[lindex $best 0] getNet]
    $input disconnect
    $input connect $net
    puts [format "ECO late port leaf %s: %.1f to %.1f ps at SS, moved from %s to %s (%.1f um), shift %.1f ps estimated" \
      $leaf $earliest $latest [$input_net getName] [$net getName] $best_distance $best_shift]
    incr moved
  }
  sta::delays_invalid
  return $moved
}
