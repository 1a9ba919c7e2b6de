# ECO on the routed design for the last setup and hold misses on extracted
# wires. laypnr's repair_routed_timing reroutes only what it changes and
# takes back rounds that lose. Run in the flow's environment (make's run
# target); writes 5_4_eco.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Fillers go out for the repair and back in after it.
remove_fillers
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin 2
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "eco: finished"
