# Hold endpoints of the routed design for the ECO, on extracted wires. This
# session is apart from the ECO's own, because extraction re-encodes every
# wire and drops the router's patches, and the ECO keeps the wires of the
# nets it does not touch. Run by openroad with ECO_ODB, ECO_LIBS_SS,
# ECO_LIBS_FF, ECO_SDC, ECO_SPEF (written), ECO_ENDPOINTS (written),
# ECO_MARGIN and NUM_CORES in the environment.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
define_corners SS FF
foreach corner {SS FF} {
    foreach library $::env(ECO_LIBS_$corner) {
        read_liberty -corner $corner $library
    }
}

read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

source [file join [file dirname [info script]] via_resistance.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# endpoints under the margin at FF, worst first, with their setup at SS;
# a new search frees the paths of the last one, so the setup comes second
set margin $::env(ECO_MARGIN)
set endpoints {}
foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set out [open $::env(ECO_ENDPOINTS) w]
foreach entry $endpoints {
    lassign $entry name slack
    set setup [find_timing_paths -to [get_pins $name] -path_delay max -corner SS -group_path_count 1]
    set setup_slack [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : 1e30}]
    puts $out [format "%s %.2f %.2f" $name $slack $setup_slack]
}
close $out
set count [llength $endpoints]

foreach corner {SS FF} {
    foreach {check delay} {setup max hold min} {
        set slack 1e30
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
            set slack [expr {min($slack, [get_property $path slack])}]
        }
        puts [format "eco_select: %s %s WNS before the ECO %.1f ps" $corner $check $slack]
    }
}
puts "eco_select: $count endpoints under $margin ps of hold at FF"
puts "eco_select: finished"
