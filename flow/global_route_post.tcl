# After the flow's global route and its repairs: the clock balance again on
# the wires of this route, since routing again after the first balance moved
# groups by up to 7 ps (run clock-balance). The sized cells are legalised and
# their nets routed again, and setup and hold are repaired on the new
# arrivals. That repair moves some clock cells off crowded rails, and routing
# their nets again put a snapshot gate's subtree 20 ps later (run
# clock-balance); the balance therefore runs a third time, and only the
# nets of the cells that legalisation then moves are routed again. The
# guides for the detailed route are written anew.

proc tcc_balance_and_route {report} {
    estimate_parasitics -global_routing
    source [file join $::tcc_flow_dir clock_balance.tcl]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
}
set ::tcc_flow_dir [file dirname [info script]]

tcc_balance_and_route congestion_post_balance.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance_repair.rpt

tcc_balance_and_route congestion_post_last_balance.rpt
check_placement

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
