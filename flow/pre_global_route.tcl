# Lumut-FH global route settings

# Route signals on M2 to M6 and the clock on M3 to M6
# M7 carries the top level's buses on every third track, and every free M7
# track lies beside one of them, so any wire there couples into them
# (review case R13). With resistance-aware layer assignment the closing
# tree of c120a87 put 1,870 nets and 34,078 um on M7, and the coupling check
# lost 123 ps of setup at SS on them. Kept off M7, the same tree read
# -72.3 ps of setup at SS on global-route parasitics against -66.5 ps with
# M7 (TNS -4,282 against -2,774 ps), with no overflow either way. M2 is left
# to the cells' pin access.
set_routing_layers -signal M2-M6
set_routing_layers -clock M3-M6

# Give M5 and M6 more of their tracks
# Over the bank columns only M5 and M6 are free, and every read word from
# the west banks crosses them on M6 to the spine. The platform's 0.25
# reduction on every layer left the first pass with its overflow there.
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
