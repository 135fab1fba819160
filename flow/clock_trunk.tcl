# Lumut-FH core clock trunk and taps

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the free columns between the macro columns
# Trunk buffers go only into columns at least 10 um wide, so that the
# legalizer need not move them off a macro.
set halo [expr { round(1.5 * $dbu) }]
set spans {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend spans [list [expr { [$box xMin] - $halo }] [expr { [$box xMax] + $halo }]]
  }
}
set columns {}
set left [$core xMin]
foreach span [lsort -integer -index 0 $spans] {
  lassign $span span_left span_right
  if { $span_left - $left >= 10 * $dbu } {
    lappend columns [list $left $span_left]
  }
  set left [expr { max($left, $span_right) }]
}
if { [$core xMax] - $left >= 10 * $dbu } {
  lappend columns [list $left [$core xMax]]
}
puts "Clock trunk: [llength $columns] free columns, [join [lmap column $columns { format %.1f-%.1f {*}[lmap x $column { expr { double($x) / $dbu } }] }] {, }] um"

# Move an x coordinate into the nearest free column, 2 um inside it
proc column_x { columns x } {
  set margin [expr { 2 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set best ""
  foreach column $columns {
    lassign $column left right
    set inside [expr { min(max($x, $left + $margin), $right - $margin) }]
    if { $best eq "" || abs($inside - $x) < abs($best - $x) } {
      set best $inside
    }
  }
  return $best
}

# Collect the core_clk sinks: registers and clock gate copies
set port_net [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  lappend sinks [list $x $y $iterm]
}

# Cut each free column's sinks into taps of about tap_weight registers
# A gate copy counts for the registers behind it. Cut by sinks, with gate
# copies counted as one, a west-column tap held 1,070 registers and another
# 143, and below their own trees their registers arrived 488 to 542 ps and
# 454 to 473 ps after the edge at SS. A tap also spans at most tap_span of
# height: the east column's 146 sinks on one tap, over 270 um, came 70 ps
# after the other taps' registers. A sink outside every free column joins
# the nearest tap afterwards.
set tap_weight 360
set tap_span [expr { 70 * $dbu }]
proc sink_weight { iterm } {
  set inst [$iterm getInst]
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    return 1
  }
  return [expr { [llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1 }]
}
set taps {}
foreach column $columns {
  lassign $column left right
  set members {}
  foreach sink $sinks {
    if { [lindex $sink 0] >= $left && [lindex $sink 0] < $right } {
      lappend members $sink
    }
  }
  set members [lsort -integer -index 1 $members]
  if { ![llength $members] } {
    continue
  }
  set height [expr { [lindex $members end 1] - [lindex $members 0 1] }]
  set total 0
  foreach sink $members {
    incr total [sink_weight [lindex $sink 2]]
  }
  set pieces [expr { max(1, int(ceil(double($total) / $tap_weight)), int(ceil(double($height) / $tap_span))) }]

  # End a tap where its column's running weight passes a whole share
  set part {}
  set sum 0
  set piece 1
  foreach sink $members {
    lappend part $sink
    incr sum [sink_weight [lindex $sink 2]]
    if { $sink eq [lindex $members end] || ($piece < $pieces && $sum >= $piece * $total / double($pieces)) } {
      lassign [cluster_centre $part] centre_x tap_y
      lappend taps [list [column_x $columns $centre_x] $tap_y $column]
      set part {}
      incr piece
    }
  }
}

# Hand every sink to its nearest tap
set tap_sinks [lrepeat [llength $taps] {}]
foreach sink $sinks {
  lassign $sink x y iterm
  set best 0
  set best_distance ""
  set index 0
  foreach tap $taps {
    set distance [expr { abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y) }]
    if { $best_distance eq "" || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lset tap_sinks $best [concat [lindex $tap_sinks $best] [list $iterm]]
}

# Chain buffers from a net towards a point, at most trunk_hop apart
# The buffers stand evenly along the path, x first, then y, each moved into
# a free column. A chain to a node ends on a buffer at the node. A chain to
# a tap stops one segment short of it, since the top groups of the tap's
# tree stand among its sinks.
set trunk_hop [expr { 120 * $dbu }]
set ::trunk_count 0
proc trunk_chain { block columns net from to master hop { tap "" } } {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set across [expr { abs($to_x - $from_x) }]
  set length [expr { $across + abs($to_y - $from_y) }]
  set segments [expr { max(1, int(ceil(double($length) / $hop))) }]
  set count [expr { $tap eq "" ? $segments : max(1, $segments - 1) }]
  set spacing [expr { $tap eq "" ? double($length) / $segments : double($length) / ($count + 1) }]
  set places {}
  for { set step 1 } { $step <= $count } { incr step } {
    set distance [expr { $spacing * $step }]
    if { $distance <= $across } {
      set x [expr { $from_x + ($to_x >= $from_x ? 1 : -1) * round($distance) }]
      set y $from_y
    } else {
      set x $to_x
      set y [expr { $from_y + ($to_y >= $from_y ? 1 : -1) * round($distance - $across) }]
    }
    lappend places [list [column_x $columns $x] $y]
  }
  set index 0
  foreach place $places {
    lassign $place x y
    set buffer [odb::dbInst_create $block $master "clock_trunk_$::trunk_count"]
    $buffer setLocation [expr { $x - [$master getWidth] / 2 }] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    incr index
    set net_name [expr { $index == [llength $places] && $tap ne "" ? $tap : "clock_trunk_${::trunk_count}_net" }]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    incr ::trunk_count
  }
  return $net
}

# Run the trunk north from the pin to the hub at the sinks' mean height
set hop_master [$db findMaster BUFx16f_ASAP7_75t_L]
set node_master [$db findMaster BUFx24_ASAP7_75t_L]
set bterm [$block findBTerm core_clk]
set pin_box [[lindex [$bterm getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set hub_y [expr { round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / double([llength $sinks])) }]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}
set net [trunk_chain $block $columns $port_net [list $pin_x 0] [list $pin_x [expr { 2 * $dbu }]] $node_master $trunk_hop]
set hub [trunk_chain $block $columns $net [list $pin_x [expr { 2 * $dbu }]] [list $pin_x $hub_y] $node_master $trunk_hop]
set hub_column ""
foreach column $columns {
  if { $pin_x >= [lindex $column 0] && $pin_x < [lindex $column 1] } {
    set hub_column $column
  }
}
if { $hub_column eq "" } {
  utl::error FLW 49 "The core_clk pin lies in no free column."
}

# Run a line west and one east through each column's node at the hub height
# Each node drives the next node and the branches to its column's taps.
dict set nodes $hub_column $hub
foreach side {west east} {
  set net $hub
  set x $pin_x
  set ordered [lsort -integer -index 0 $columns]
  if { $side eq "west" } {
    set ordered [lreverse $ordered]
  }
  foreach column $ordered {
    set centre [expr { ([lindex $column 0] + [lindex $column 1]) / 2 }]
    if { $column eq $hub_column || ($side eq "west") != ($centre < $pin_x) } {
      continue
    }
    set net [trunk_chain $block $columns $net [list $x $hub_y] [list $centre $hub_y] $node_master $trunk_hop]
    set x $centre
    dict set nodes $column $net
  }
}

# Build each tap's tree from leaves and groups
# The tree builder halves a tap's region until a part holds 15 sinks, so a
# tap of 190 sinks in 46 x 10 um got four levels of BUFx12, and a gated
# register sat five stages below the tap root. Here each cluster of free
# registers (16 within 24 um, as for a gate copy) gets a BUFx12 leaf, and
# the leaves and gate copies are gathered in groups of 8 under a BUFx16f,
# then groups of groups over twice the span, until the tap net drives 4 or
# fewer.
proc tap_tree_level { block net points count span master prefix } {
  set inputs {}
  foreach cluster [leaf_clusters $points $count $span] {
    lassign [cluster_centre $cluster] x y
    set name "clock_trunk_${prefix}_[dict get $::tap_tree_cells $prefix]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr { $x - [$master getWidth] / 2 }] $y
    $buffer setPlacementStatus PLACED
    set cluster_net [odb::dbNet_create $block "${name}_net"]
    $cluster_net setSigType CLOCK
    [$buffer findITerm Y] connect $cluster_net
    foreach point $cluster {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $cluster_net
    }
    [$buffer findITerm A] connect $net
    lappend inputs [list $x $y [$buffer findITerm A]]
    dict incr ::tap_tree_cells $prefix
  }
  return $inputs
}
proc build_tap_tree { block tap_net members } {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set registers {}
  set loads {}
  foreach iterm $members {
    lassign [$iterm getAvgXY] found x y
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      lappend loads [list $x $y $iterm]
    } else {
      lappend registers [list $x $y $iterm]
    }
  }
  if { [llength $registers] } {
    set loads [concat $loads [tap_tree_level $block $tap_net $registers 16 [expr { 24 * $dbu }] \
      [$db findMaster BUFx12_ASAP7_75t_L] leaf]]
  }
  set span [expr { 40 * $dbu }]
  while { [llength $loads] > 4 } {
    set loads [tap_tree_level $block $tap_net $loads 8 $span [$db findMaster BUFx16f_ASAP7_75t_L] group]
    set span [expr { 2 * $span }]
  }
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $tap_net
  }
}
set ::tap_tree_cells {leaf 0 group 0}

# Run a branch from each column's node to each of its taps
set tap_nets {}
set index 0
foreach tap $taps members $tap_sinks {
  lassign $tap tap_x tap_y column
  set node [dict get $nodes $column]
  set node_x [expr { $column eq $hub_column ? $pin_x : ([lindex $column 0] + [lindex $column 1]) / 2 }]
  set tap_net [trunk_chain $block $columns $node [list $node_x $hub_y] [list $tap_x $tap_y] $hop_master $trunk_hop \
    "clock_root_core_clk_tap$index"]
  build_tap_tree $block $tap_net $members
  lappend tap_nets $tap_net
  incr index
}
global_connect
puts "Clock trunk: [dict get $::tap_tree_cells leaf] leaf and [dict get $::tap_tree_cells group] group buffers below the taps"

# Measure each tap at the slow corner, at its registers' mean arrival
proc tap_registers { net } {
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
        set master [[$inst getMaster] getName]
        if { [string match ICG* $master] } {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif { [string match BUF* $master] } {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    set nets $next
  }
  return $pins
}
proc tap_arrivals { tap_nets } {
  estimate_parasitics -placement
  set arrivals {}
  foreach net $tap_nets {
    set sum 0.0
    set pins [tap_registers $net]
    foreach pin $pins {
      set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    }
    lappend arrivals [expr { $sum / [llength $pins] }]
  }
  return $arrivals
}
set_propagated_clock [get_clocks core_clk]
set arrivals [tap_arrivals $tap_nets]

# Delay the early taps to the latest with buffers ahead of their driver
# Each buffer drives only the next one's input, about 20 to 23 ps at the
# slow corner. A second round corrects with the delay that the first one gave.
set pad_master [$db findMaster BUFx12_ASAP7_75t_L]
set pad_delay 23.0
for { set round 1 } { $round <= 2 } { incr round } {
  set latest [tcl::mathfunc::max {*}$arrivals]
  set added {}
  foreach net $tap_nets arrival $arrivals {
    set count [expr { int(round(($latest - $arrival) / $pad_delay)) }]
    if { $count <= 0 } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    set input [$driver findITerm A]
    set feed [$input getNet]
    $input disconnect
    lassign [$driver getLocation] x y
    for { set i 0 } { $i < $count } { incr i } {
      set buffer [odb::dbInst_create $block $pad_master "clock_trunk_$::trunk_count"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      set feed [odb::dbNet_create $block "clock_trunk_${::trunk_count}_net"]
      $feed setSigType CLOCK
      [$buffer findITerm Y] connect $feed
      incr ::trunk_count
    }
    $input connect $feed
    lappend added [list $net $arrival $count]
  }
  global_connect
  set arrivals [tap_arrivals $tap_nets]
  set steps {}
  foreach entry $added {
    lassign $entry net arrival count
    set after [lindex $arrivals [lsearch -exact $tap_nets $net]]
    lappend steps [expr { ($after - $arrival) / $count }]
  }
  if { [llength $steps] } {
    set pad_delay [expr { [tcl::mathop::+ {*}$steps] / [llength $steps] }]
  }
  puts [format "Clock trunk: round %d, %d taps delayed, %.1f ps a buffer" $round [llength $added] $pad_delay]
}
unset_propagated_clock [get_clocks core_clk]

# Report the taps
foreach net $tap_nets arrival $arrivals {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  puts [format "Clock trunk: %-28s at %6.1f %6.1f um, %4d registers, %6.1f ps at SS" [$net getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [llength [tap_registers $net]] $arrival]
}
puts [format "Clock trunk: %d buffers, %d taps, register means %.1f to %.1f ps at SS" $::trunk_count [llength $tap_nets] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
