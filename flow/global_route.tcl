# The platform holds back a quarter of the tracks on every layer. Global
# routing overflowed only at the inner corner of the L, where the wires
# between the west column and the SE quarter turn, while the die used a
# quarter of its tracks. Routing keeps a twentieth of M2 and M3 for pin
# access and every track of M4 to M7, which carry 14 to 31% of their tracks.
# With no reserve on M2 and M3 as well, the detailed route of release-1
# stalled near 180 violations; with this reserve and the inner corner at
# half density, that of route-corner came down to 2 by its 16th iteration.
# Placement keeps the platform's value.

set_global_routing_layer_adjustment M2-M3 0.05
set_global_routing_layer_adjustment M4-M7 0

# A first global route, on which the clock tree is balanced again
# (flow/clock_balance.tcl); the flow's own global route and repairs follow
# on the balanced tree.
set_propagated_clock [all_clocks]
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_balance.rpt
estimate_parasitics -global_routing
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement
check_placement
