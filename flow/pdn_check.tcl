# Lumut-FH power grid stacks and reserved tracks

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
foreach name {M5 V5 M6 V6 M7 V7 M8} {
  set layer($name) [$tech findLayer $name]
}
set m7 $layer(M7)

# Collect the M5 and M8 straps of each supply net
set straps [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] in {M5 M8} } {
        dict lappend straps $net_name,[[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Check that every M5 strap is centred on an M5 track
set m5_tracks [[$block findTrackGrid $layer(M5)] getGridX]
set off_track 0
foreach net_name {VDD VSS} {
  foreach strap [dict get $straps $net_name,M5] {
    lassign $strap x_min y_min x_max y_max
    if { [lsearch -sorted -integer $m5_tracks [expr { ($x_min + $x_max) / 2 }]] < 0 } {
      if { $off_track < 5 } {
        puts [format "Power grid: %s M5 strap at x %.3f to %.3f um is off the M5 tracks" \
          $net_name [expr { double($x_min) / $dbu }] [expr { double($x_max) / $dbu }]]
      }
      incr off_track
    }
  }
}
if { $off_track > 0 } {
  utl::error FLW 21 "$off_track M5 straps are off the M5 tracks."
}

# Stack sizes in database units
proc to_dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}
set half_cut [to_dbu 0.016]
set cut_pitch [to_dbu 0.078]
set enclosure [to_dbu 0.011]
set half_pad [to_dbu 0.144]
set pad_reach [to_dbu 0.136]
lassign [lindex [dict get $straps VDD,M8] 0] m8_x_min m8_bottom m8_x_max m8_top
set m8_height [expr { $m8_top - $m8_bottom }]

# Build one via for each cut layer of the stack. The V6 and V7 cuts stand
# 0.078 um apart, so that they keep the 0.045 um spacing of the V6 rule.
proc stack_via { block name boxes } {
  set via [$block findVia $name]
  if { $via eq "NULL" } {
    set via [odb::dbVia_create $block $name]
    foreach box $boxes {
      odb::dbBox_create $via {*}$box
    }
  }
  return $via
}

proc cut_column { layer half_cut cut_pitch span } {
  set count [expr { ($span - 2 * $half_cut) / $cut_pitch + 1 }]
  set start [expr { -($count - 1) * $cut_pitch / 2 }]
  set boxes {}
  for { set i 0 } { $i < $count } { incr i } {
    set y [expr { $start + $i * $cut_pitch }]
    lappend boxes [list $layer -$half_cut [expr { $y - $half_cut }] $half_cut [expr { $y + $half_cut }]]
  }
  return $boxes
}

set half_strap [expr { [$layer(M5) getWidth] / 2 }]
set via5 [stack_via $block lumut_stack_v5 [list \
  [list $layer(M5) -$half_strap -$half_pad $half_strap $half_pad] \
  [list $layer(V5) -$half_strap -$half_pad $half_strap $half_pad] \
  [list $layer(M6) -$half_strap -$half_pad $half_strap $half_pad]]]
set via6 [stack_via $block lumut_stack_v6 [concat \
  [cut_column $layer(V6) $half_cut $cut_pitch [expr { 2 * ($half_pad - $enclosure) }]] \
  [list [list $layer(M6) [expr { -$half_cut - $enclosure }] -$half_pad [expr { $half_cut + $enclosure }] $half_pad] \
    [list $layer(M7) -$half_cut -$half_pad $half_cut $half_pad]]]]
set via7 [stack_via $block lumut_stack_v7 [concat \
  [cut_column $layer(V7) $half_cut $cut_pitch $m8_height] \
  [list [list $layer(M7) -$half_cut [expr { -$m8_height / 2 }] $half_cut [expr { $m8_height / 2 }]] \
    [list $layer(M8) [expr { -$half_cut - $enclosure }] [expr { -$m8_height / 2 }] \
      [expr { $half_cut + $enclosure }] [expr { $m8_height / 2 }]]]]]

# Draw a stack at every crossing of an M5 and an M8 strap of one net.
# An M6 pad of the kit's 0.288 um power width carries the M5 strap over to
# an M7 pad on the free M7 track just west of it, and that pad runs the
# height of the M8 strap. pdngen trims each M8 strap at its last M9 via, so
# a strap that ends within two M5 pitches of a stack is lengthened to it
# (the west-edge VDD strap lies 5.4 um from the core edge, beyond one
# pitch of the first VDD M9 strap).
set period [to_dbu 0.192]
set first [to_dbu 0.016]
set m7_pitch [to_dbu 0.064]
set m7_tracks [lsort -integer -unique [[$block findTrackGrid $m7] getGridX]]
set m6_tracks [[$block findTrackGrid $layer(M6)] getGridY]
set reach [to_dbu [expr { 2 * 10.752 }]]
set stacks [dict create]
set bare_straps 0
set lengthened 0
foreach net_name {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  dict set stacks $net_name 0
  foreach strap [dict get $straps $net_name,M5] {
    lassign $strap x_min y_min x_max y_max
    set strap_x [expr { ($x_min + $x_max) / 2 }]
    set track_x [expr { $first + (($strap_x - $first) / $period) * $period + $m7_pitch }]
    if { [lsearch -sorted -integer $m7_tracks $track_x] < 0 } {
      utl::error FLW 22 [format "No free M7 track at x %.3f um beside the M5 strap." [expr { double($track_x) / $dbu }]]
    }
    set count 0
    foreach bar [dict get $straps $net_name,M8] {
      lassign $bar bar_x_min bar_y_min bar_x_max bar_y_max
      set bar_y [expr { ($bar_y_min + $bar_y_max) / 2 }]
      set reach_min [expr { $track_x - $half_cut - $enclosure }]
      set reach_max [expr { $track_x + $half_cut + $enclosure }]
      if { $bar_y - $half_pad < $y_min || $bar_y + $half_pad > $y_max ||
           $reach_max < $bar_x_min - $reach || $reach_min > $bar_x_max + $reach } {
        continue
      }
      if { [lsearch -sorted -integer $m6_tracks $bar_y] < 0 } {
        utl::error FLW 23 [format "The M8 strap at y %.3f um is off the M6 tracks." [expr { double($bar_y) / $dbu }]]
      }

      # Lengthen an M8 strap that ends short of the stack
      if { $reach_min < $bar_x_min } {
        odb::dbSBox_create $swire $layer(M8) $reach_min $bar_y_min $bar_x_min $bar_y_max STRIPE
        incr lengthened
      } elseif { $reach_max > $bar_x_max } {
        odb::dbSBox_create $swire $layer(M8) $bar_x_max $bar_y_min $reach_max $bar_y_max STRIPE
        incr lengthened
      }

      # Add the pads, then the vias
      odb::dbSBox_create $swire $layer(M6) [expr { $track_x - $pad_reach }] [expr { $bar_y - $half_pad }] \
        [expr { $strap_x + $pad_reach }] [expr { $bar_y + $half_pad }] STRIPE
      odb::dbSBox_create $swire $m7 [expr { $track_x - $half_cut }] $bar_y_min \
        [expr { $track_x + $half_cut }] $bar_y_max STRIPE
      odb::dbSBox_create $swire $via5 $strap_x $bar_y STRIPE
      odb::dbSBox_create $swire $via6 $track_x $bar_y STRIPE
      odb::dbSBox_create $swire $via7 $track_x $bar_y STRIPE
      incr count
    }
    if { $count == 0 } {
      incr bare_straps
    }
    dict incr stacks $net_name $count
  }
}
puts "Power grid: [dict get $stacks VDD] VDD and [dict get $stacks VSS] VSS stacks from M5 to M8,\
  $lengthened M8 straps lengthened"
if { $bare_straps > 0 } {
  utl::error FLW 24 "$bare_straps M5 straps reach no M8 strap."
}

# Block the reserved tracks again
set reserved [block_reserved_tracks $block]
puts "Power grid: $reserved reserved M7 tracks blocked again"

# Collect every supply shape on M7, vias included
set shapes {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        lassign [$box getViaXY] via_x via_y
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        foreach via_box [$via getBoxes] {
          if { [$via_box getTechLayer] eq $m7 } {
            lappend shapes [list [$net getName] [expr { $via_x + [$via_box xMin] }] \
              [expr { $via_x + [$via_box xMax] }]]
          }
        }
      } elseif { [$box getTechLayer] eq $m7 } {
        lappend shapes [list [$net getName] [$box xMin] [$box xMax]]
      }
    }
  }
}

# Check that each one keeps a wire's spacing from every reserved track.
# Reserved tracks repeat every 0.192 um, so a shape is clear when both of its
# edges fall within the free span between two of them.
set keep_out [expr { [$m7 getWidth] / 2 + [$m7 getSpacing] }]
set violations 0
foreach shape $shapes {
  lassign $shape net x_min x_max
  set track [expr { $first + (($x_min - $first + $keep_out) / $period) * $period }]
  if { $x_min < $track + $keep_out || $x_max > $track + $period - $keep_out } {
    if { $violations < 10 } {
      puts [format "Power grid: %s shape on M7 at x %.3f to %.3f um reaches a reserved track" \
        $net [expr { double($x_min) / $dbu }] [expr { double($x_max) / $dbu }]]
    }
    incr violations
  }
}
puts "Power grid: [llength $shapes] supply shapes on M7 checked, $violations on reserved tracks"
if { [llength $shapes] == 0 || $violations > 0 } {
  utl::error FLW 20 "Supply shapes on reserved M7 tracks: $violations of [llength $shapes]."
}
