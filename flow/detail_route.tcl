# Detailed routing of the globally routed design in OpenROAD, from the DEF
# and the route guides. Run by openroad with ROUTE_DEF, ROUTE_GUIDES,
# ROUTE_OUT (the routed DEF), ROUTE_DB (the same as a database, with the
# guides, for the hold ECO), ROUTE_REPORT (markers left) and NUM_CORES in
# the environment.

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
read_def $::env(ROUTE_DEF)
read_guides $::env(ROUTE_GUIDES)

set_thread_count $::env(NUM_CORES)
set_routing_layers -signal M2-M7 -clock M4-M7
# The route stops at its 25th iteration. In release-2 it was down to 3
# markers by the 27th and kept them, while single stubborn-tile iterations
# from the 43rd on took 20 minutes each; the ECO routes the nets at the
# markers that are left again (flow/eco.tcl).
detailed_route -output_drc $::env(ROUTE_REPORT) -droute_end_iter 25 -verbose 1

if {![design_is_routed]} {
    error "the design has unrouted nets"
}
check_antennas
write_def $::env(ROUTE_OUT)
write_db $::env(ROUTE_DB)
puts "detail_route: finished"
