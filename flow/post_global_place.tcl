# Lumut-FH after global placement

source [file join [file dirname [info script]] scan_stitch.tcl]

# Release the event queue's fence
# The fence holds the queue in the east strip through global placement.
# Repair, clock and hold buffers join no group, so the legalizer could not
# place those that land inside it (DPL-0036). The placed cells stay where
# they are, and later stages move them only locally.
set block [ord::get_db_block]
set region [$block findRegion event_queue]
if { $region eq "NULL" } {
  utl::error FLW 13 "The event queue's region is missing after global placement."
}
set members 0
foreach group [$region getGroups] {
  incr members [llength [$group getInsts]]
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region
puts "Placement: event queue fence released, $members cells were held in it"

source [file join [file dirname [info script]] select_gates.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
