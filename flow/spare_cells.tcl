# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Cluster contents, all LVT and none on the dont-use list
set spare_kinds {
  nand2 NAND2x1 2
  nor2  NOR2x1  2
  inv   INVx1   2
  aoi22 AOI22x1 1
  flop  DFFHQNx1 1
}
foreach {kind cell count} $spare_kinds {
  if {[$db findMaster ${cell}_ASAP7_75t_L] eq "NULL"} {
    utl::error FLW 21 "Spare cells: ${cell}_ASAP7_75t_L is not loaded."
  }
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Divide the core into tiles of about 40 um
set tile_um 40.0
set core [$block getCoreArea]
set columns [expr {max(1, round([$core dx] / $micron / $tile_um))}]
set rows [expr {max(1, round([$core dy] / $micron / $tile_um))}]
set tile_width [expr {[$core dx] / $columns}]
set tile_height [expr {[$core dy] / $rows}]

# Sum each tile's logic area and find its cell nearest the tile centre
set tiles [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || ![$inst isPlaced]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min($columns - 1, ($x - [$core xMin]) / $tile_width)}]
  set row [expr {min($rows - 1, ($y - [$core yMin]) / $tile_height)}]
  set centre_x [expr {[$core xMin] + $column * $tile_width + $tile_width / 2}]
  set centre_y [expr {[$core yMin] + $row * $tile_height + $tile_height / 2}]
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set key [expr {$row * $columns + $column}]
  if {![dict exists $tiles $key]} {
    dict set tiles $key [list 0.0 $distance [$box xMin] [$box yMin]]
  }
  lassign [dict get $tiles $key] total best best_x best_y
  if {$distance < $best} {
    lassign [list $distance [$box xMin] [$box yMin]] best best_x best_y
  }
  dict set tiles $key [list [expr {$total + $area}] $best $best_x $best_y]
}

# Build one cluster in each tile with logic, its inputs tied low, its outputs open
# A tile needs 1 um2 of logic (about ten cells) for a cluster. Tiles that
# macros and their halos fill hold only a port buffer or a tie cell, if
# anything. The cells are set side by side at the nearest cell, off the
# macros, and detailed placement legalizes them.
set minimum_area 1.0
set cluster 0
set created [dict create]
foreach key [lsort -integer [dict keys $tiles]] {
  lassign [dict get $tiles $key] total distance x y
  if {$total < $minimum_area} {
    continue
  }
  set tie [odb::dbInst_create $block $tie_master "spare_tie_$cluster"]
  set net [odb::dbNet_create $block "spare_tie_net_$cluster"]
  [$tie findITerm L] connect $net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set x [expr {$x + [$tie_master getWidth]}]
  foreach {kind cell count} $spare_kinds {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    for {set i 0} {$i < $count} {incr i} {
      set number [expr {[dict exists $created $kind] ? [dict get $created $kind] : 0}]
      dict set created $kind [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master "spare_${kind}_$number"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
    }
  }
  incr cluster
}

# Tie the clusters to the supplies, then keep repair off them
# global_connect skips do-not-touch instances, so the mark comes last. The
# flops stay unmarked because a do-not-touch flop stops the clock tree
# builder (ODB-0370); their clock and data are on the tie net, which is
# marked.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_tie_net_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Report the count and the area share
set spare_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set logic_area [expr {$logic_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set summary [join [lmap kind [dict keys $created] {format "%d %s" [dict get $created $kind] $kind}] ", "]
puts [format "Spare cells: %d clusters in %d tiles of %.1f x %.1f um (%s, %d tie), %.1f um2, %.2f%% of the cell area" \
  $cluster [expr {$columns * $rows}] [expr {double($tile_width) / $micron}] [expr {double($tile_height) / $micron}] \
  $summary $cluster $spare_area [expr {100.0 * $spare_area / $logic_area}]]
