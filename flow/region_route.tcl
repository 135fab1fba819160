# Lumut-FH detailed route of a few regions

# Read the global-routed block
# REGION_ODB names the database, REGION_BOXES the regions as
# {x0 y0 x1 y1} boxes in um, REGION_OUT the result folder. REGION_CHANGE,
# when set, is sourced before the cut and may move cells. The route stops
# after REGION_END_ITER iterations.
set out $::env(REGION_OUT)
file mkdir $out
read_db $::env(REGION_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set regions $::env(REGION_BOXES)
set margin 4

set_routing_layers -signal M2-M6
set_routing_layers -clock M3-M6
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10

proc inside { box regions margin dbu } {
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if { [$box xMax] >= ($x0 - $margin) * $dbu && [$box xMin] <= ($x1 + $margin) * $dbu
         && [$box yMax] >= ($y0 - $margin) * $dbu && [$box yMin] <= ($y1 + $margin) * $dbu } {
      return 1
    }
  }
  return 0
}

# Apply the change and route its nets again globally
if { [info exists ::env(REGION_CHANGE)] && $::env(REGION_CHANGE) ne "" } {
  global_route -start_incremental
  source $::env(REGION_CHANGE)
  global_route -end_incremental
}

# Lift dont_touch so that the copy can be cut
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Keep the nets with a guide or a pin in a region
# A kept net is routed over its whole length, so the wires that only pass
# through a region stay in the test.
set kept 0
set doomed {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set keep 0
  foreach guide [$net getGuides] {
    if { [inside [$guide getBox] $regions 0 $dbu] } {
      set keep 1
      break
    }
  }
  if { !$keep } {
    foreach iterm [$net getITerms] {
      if { [inside [[$iterm getInst] getBBox] $regions 0 $dbu] } {
        set keep 1
        break
      }
    }
  }
  if { $keep } {
    incr kept
  } else {
    lappend doomed $net
  }
}
foreach net $doomed {
  odb::dbNet_destroy $net
}

# Remove the cells far from the regions that are on no kept net
set removed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [inside [$inst getBBox] $regions $margin $dbu] } {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      set used 1
      break
    }
  }
  if { !$used } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Region route: $kept nets kept, [llength $doomed] dropped, $removed cells removed, [llength [$block getInsts]] left"
write_db $out/cutout.odb

# Route the cut block
set start [clock seconds]
detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(REGION_END_ITER) -verbose 1 -drc_report_iter_step 1
puts "Region route: [expr { [clock seconds] - $start }] s"
write_db $out/routed.odb
