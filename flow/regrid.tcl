# Lumut-FH power grid drawn again on a finished block, for drop analysis
#
# Reads REGRID_SOURCE (a routed database), takes off every supply wire,
# draws the grid of flow/pdn.tcl and flow/pdn_check.tcl as the floorplan
# stage does, and writes REGRID_ODB. The signal routes stay as they are,
# so the result serves a static drop analysis of a changed grid on the
# same placement and currents; it is not a routed design (signal wires may
# cross the new straps) and is never handed on.

set flow_dir [file dirname [file normalize [info script]]]
foreach name {REGRID_SOURCE REGRID_ODB} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 91 "$name is not set."
  }
}
read_db $::env(REGRID_SOURCE)
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
      incr removed
    }
  }
}
if { $removed == 0 } {
  utl::error FLW 92 "$::env(REGRID_SOURCE) has no supply wires."
}
puts "Regrid: $removed supply wires taken off"
source [file join $flow_dir pdn.tcl]
pdngen
source [file join $flow_dir pdn_check.tcl]
write_db $::env(REGRID_ODB)
puts "Regrid: wrote $::env(REGRID_ODB)"
