# After the flow's global route and its repairs: the clock balance again on
# the wires of this route, since routing again after the first balance moved
# groups by up to 7 ps (run clock-balance). The sized cells are legalised and
# their nets routed again, setup and hold are repaired on the new arrivals,
# and the guides for the detailed route are written anew.

estimate_parasitics -global_routing
source [file join [file dirname [info script]] clock_balance.tcl]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt

estimate_parasitics -global_routing
repair_timing_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance_repair.rpt
check_placement

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
