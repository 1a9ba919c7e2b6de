# Hand-off views of the routed block: the timing model of one corner and, in
# the slow corner's session, the abstract over the box and the constraints.
# The abstract is cut to the L after this session. Run with VIEWS_ODB,
# VIEWS_LIBS, VIEWS_SDC, VIEWS_SPEF, VIEWS_CORNER and VIEWS_DIR in the
# environment. Each corner has a session of its own, because a session with
# several corners writes the slow clock-to-output into the fast view.

foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

set corner $::env(VIEWS_CORNER)
write_timing_model -library_name tcc_$corner $::env(VIEWS_DIR)/tcc_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/tcc_box.lef
    write_sdc -no_timestamp $::env(VIEWS_DIR)/tcc.sdc
}
puts "views: $corner written"
