# Lumut-FH worst return path of the routed block
#
# Times the final database at the slow corner on its own extracted SPEF and
# reports the worst path from a bank macro's read port, for the
# specification's return-stage budget.

source [file join [file dirname [info script]] final_timing.tcl]
set banks [get_cells {u_book.gen_bank*.u_bank.u_macro}]
if { [llength $banks] != 20 } {
  utl::error FLW 71 "Found [llength $banks] bank macros, not 20."
}
report_checks -from $banks -path_delay max -scenes slow -format full_clock_expanded \
  -fields {cap slew fanout} -digits 1 > $::env(REPORTS_DIR)/return_path.rpt
report_checks -from $banks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 >> $::env(REPORTS_DIR)/return_path.rpt
puts "Return path: written to $::env(REPORTS_DIR)/return_path.rpt"
