# Lumut-FH power grid

source [file join [file dirname [info script]] geometry.tcl]

# Lift the reserved-track obstructions while pdngen runs. With them in
# place, pdngen takes the whole core for an unrepaired M6 channel and stops
# (PDN-0179). The grid keeps off those tracks by construction, and
# pdn_check.tcl puts them back and checks every supply shape on M7.
set lifted [unblock_reserved_tracks [ord::get_db_block]]
puts "Power grid: $lifted reserved M7 tracks unblocked for pdngen"

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitch from the drop budget of 3% of 0.63 V, 18.9 mV a rail.
# A bank draws 3 mW / 0.63 V = 4.8 mA. One single-cut stack from M8 down to
# the bank's M4 pins (V7, V6, V5, V4) is about 8 + 8 + 12 + 12 = 40 ohm, so
# 30 stacks a rail hold the stack drop to 1.3 ohm x 4.8 mA = 6.3 mV, a third
# of the budget. M5 straps at 10.752 um and M8 straps at 8.704 um give three
# by ten crossings a rail over a 33.25 x 84 um bank. A subscription macro
# draws 3.2 mA over twice the height, so the same grid serves it.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Row rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps on the M5 track at x = 0.108 + 0.192 n um, between two reserved
# M7 tracks, 0.12 um wide (the next width of the M5 width table after
# 0.024). At 0.024 um a strap is 19 ohm/um, and the release build's drop at
# SS was 4.25% on VSS along the spine between the VSS bump columns. The grid
# also starts half a pitch further west, so that a VDD strap lies 4.4 um
# from the core's west edge, where a clock leaf and the port buffers drew
# their VDD over up to 9.8 um of M2 rail (3.99%). The release build's
# placement and routes with this grid read 2.51% on VDD and 2.37% on VSS.
# Each strap takes two more M5 tracks on each side (the 0.072 um spacing of
# wide M5): 284 of the core's 8,145 M5 tracks.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.256 -pitch 10.752 \
  -offset [expr { 0.108 - 1.08 + 5.376 }]

# The M5 straps reach M8 through local stacks that pdn_check.tcl draws at
# each crossing after pdngen. pdngen can't stack from a 0.024 um M5 strap,
# since the V6 and V7 cuts are 0.032 um wide, and full-length M6 straps for
# its stacks would take a tenth of the M6 tracks over the bank columns.

# M8 and M9 mesh, M9 straps as the block's supply pins. Each M8 strap is
# centred on an M6 track, so that the stacks' M6 pads stay on the grid.
# Both layers carry no signal, so their straps take 1.8 um of the deck's
# 2 um maximum width. At 0.8 um (M8) and 1.6 um (M9) the closing build's
# drop at SS was 4.71% on VDD, worst at the west edge 52 um from the
# nearest VDD bump column, where the current spreads along M8 alone, and
# 4.51% on VSS between two VSS bump columns under the clock root.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 2.552 -pitch 8.704 \
  -offset [expr { 3.088 - 1.08 }]
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 8.2 -pitch 20.0 -offset 4.0

# Connections
add_pdn_connect -grid core -layers {M1 M2}
# One cut per via layer where an M2 rail crosses an M5 strap, as at 0.024 um
add_pdn_connect -grid core -layers {M2 M5} -max_columns 1 -max_rows 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro pins on M4 join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
  -halo {1.5 1.5 1.5 1.5} -default
add_pdn_connect -grid macros -layers {M4 M5}
