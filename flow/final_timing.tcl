# Lumut-FH final database timed on its own extracted SPEF
#
# Loads 6_final.odb, reads 6_final.spef and the functional SDC on the built
# tree, with clocks propagated. Sourced by the report scripts of the routed
# block.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set spef $::env(RESULTS_DIR)/6_final.spef
if { ![file exists $spef] } {
  utl::error FLW 70 "$spef is missing."
}
read_spef $spef
set ::clock_tree_built 1
source $::env(LUMUT_SDC_FILE)
set_propagated_clock [all_clocks]
