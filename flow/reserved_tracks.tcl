# Lumut-FH reserved M7 tracks after routing

set database $::env(RESULTS_DIR)/$::env(ROUTED_ODB)
if { ![file exists $database] } {
  utl::error FLW 50 "$database is missing."
}
read_db $database
set block [ord::get_db_block]
set m7 [[$block getTech] findLayer M7]
set dbu [$block getDbUnitsPerMicron]

# Collect the x extent of every M7 wire, patch and via pad of the signal
# and clock nets, read from each net's routed wire
set extents {}
set routed 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" } {
    continue
  }
  incr routed
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { ![$shape isVia] } {
        if { [$shape getTechLayer] eq $m7 } {
          lappend extents [list [$shape xMin] [$shape xMax] [$net getName]]
        }
        continue
      }
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set center [[$path_shape cget -point] getX]
      foreach box [$via getBoxes] {
        if { [$box getTechLayer] eq $m7 } {
          lappend extents [list [expr { $center + [$box xMin] }] [expr { $center + [$box xMax] }] [$net getName]]
        }
      }
    }
  }
}
puts "Reserved tracks: $routed routed nets read"

# Count the shapes that reach a reserved track or its spacing
set period [expr { round(0.192 * $dbu) }]
set first [expr { round(0.016 * $dbu) }]
set keep_out [expr { [$m7 getWidth] / 2 + [$m7 getSpacing] }]
set violations 0
foreach extent $extents {
  lassign $extent x_min x_max name
  set track [expr { $first + (($x_min - $first + $keep_out) / $period) * $period }]
  if { $x_min < $track + $keep_out || $x_max > $track + $period - $keep_out } {
    if { $violations < 10 } {
      puts [format "Reserved tracks: %s has an M7 shape at x %.3f to %.3f um on a reserved track" \
        $name [expr { double($x_min) / $dbu }] [expr { double($x_max) / $dbu }]]
    }
    incr violations
  }
}
puts "Reserved tracks: [llength $extents] signal shapes on M7, $violations on reserved tracks"
# A routed block with no signal on M7 passes, since the global route keeps
# signals on M2 to M6; a database with no routed net does not
if { $routed == 0 || $violations > 0 } {
  utl::error FLW 51 "Reserved M7 tracks are not clear: $violations of [llength $extents] shapes, $routed routed nets."
}
