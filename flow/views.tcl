# Hand-off views of the routed block: the timing model of one mode and one
# corner and, in each mode's slow-corner session, the constraints it was
# written from; the mission mode's slow session also writes the abstract
# over the box, which is cut to the L after this session. Run with
# VIEWS_ODB, VIEWS_LIBS, VIEWS_SDC, VIEWS_SPEF, VIEWS_NAME (tcc or
# tcc_shift), VIEWS_CORNER (slow or fast), VIEWS_ABSTRACT (1 or 0) and
# VIEWS_DIR in the environment. Each corner has a session of its own,
# because a session with several corners writes the slow clock-to-output
# into the fast view.

foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

set name $::env(VIEWS_NAME)
set corner $::env(VIEWS_CORNER)
write_timing_model -library_name ${name}_$corner $::env(VIEWS_DIR)/${name}_$corner.lib

if {$corner eq "slow"} {
    write_sdc -no_timestamp $::env(VIEWS_DIR)/$name.sdc
    if {$::env(VIEWS_ABSTRACT)} {
        write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/tcc_box.lef
    }
}
puts "views: ${name}_$corner written"
