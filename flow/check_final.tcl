# Lumut-FH final database check

# Run as: openroad -no_splash -exit flow/check_final.tcl with FINAL_ODB set
# Holds the routed block to the specification's SLVT share (at most 32% of
# cells) and reports the utilization after repair.
if { ![info exists ::env(FINAL_ODB)] || ![file exists $::env(FINAL_ODB)] } {
  puts "FAIL  final database: [expr { [info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : {FINAL_ODB is not set} }] is missing"
  exit 1
}
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Count logic cells by threshold voltage
# Fill, tap and decap cells carry no logic and are left out of the share.
set counts [dict create L 0 SL 0 R 0]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)} [$master getName]] || [$master getType] ne "CORE" } {
    continue
  }
  if { ![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor] } {
    puts "FAIL  threshold voltage: [$master getName] has no flavor suffix"
    incr failures
    continue
  }
  dict incr counts $flavor
  incr cells
  set cell_area [expr { $cell_area + $area }]
}
if { $cells == 0 } {
  puts "FAIL  cells: the database holds no logic cell"
  exit 1
}
set share [expr { 100.0 * [dict get $counts SL] / $cells }]
set passed [expr { $share <= 32.0 }]
puts [format "%s  SLVT share: %.1f%% of %d cells (%d SLVT, %d LVT, %d RVT), at most 32%%" \
  [expr { $passed ? "PASS" : "FAIL" }] $share $cells [dict get $counts SL] [dict get $counts L] [dict get $counts R]]
if { !$passed } {
  incr failures
}

# Report the utilization after repair
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set die [$block getDieArea]
set die_area [expr { double([$die dx]) * [$die dy] / $dbu / $dbu }]
puts [format "INFO  utilization after repair: %.1f%% of the core (%.0f um2 cells, %.0f um2 macros, core %.0f um2, die %.3f x %.3f um, %.0f um2)" \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }] $cell_area $macro_area $core_area \
  [expr { double([$die dx]) / $dbu }] [expr { double([$die dy]) / $dbu }] $die_area]

# Report the spare cells by kind
set spares [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
  if { [regexp {^spare_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] } {
    dict incr spares $kind
    set master [$inst getMaster]
    set spare_area [expr { $spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
}
set kinds [join [lmap kind [lsort [dict keys $spares]] { format "%d %s" [dict get $spares $kind] $kind }] ", "]
puts [format "INFO  spare cells: %s, %.1f um2" [expr { $kinds eq "" ? "none" : $kinds }] $spare_area]

# Report the hold buffers that the tree stage and the ECO stage added
set hold_buffers 0
foreach inst [$block getInsts] {
  if { [string match hold* [$inst getName]] } {
    incr hold_buffers
  }
}
puts "INFO  hold buffers: $hold_buffers (instances named hold*, from the repair after the tree and in the ECO)"
exit [expr { $failures ? 1 : 0 }]
