# Slack of the final layout in one mode and one corner, on wires extracted
# by OpenROAD with the platform's rules, the way sign-off reads them. Run by
# openroad with FINAL_DEF, FINAL_SPEF (extracted here if it does not exist
# yet), TIMING_LIBS, TIMING_SDC, TIMING_MODE, TIMING_CORNER and
# TIMING_REPORT in the environment.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
read_def $::env(FINAL_DEF)

if {![file exists $::env(FINAL_SPEF)]} {
    source [file join [file dirname [info script]] via_resistance.tcl]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(FINAL_SPEF).new
    file rename -force $::env(FINAL_SPEF).new $::env(FINAL_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set report [open $::env(TIMING_REPORT) w]
foreach {check delay} {setup max hold min} {
    # one path a group comes back, and the worst of them is the WNS
    set slack 1e30
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    puts $report [format "%-6s %-3s %-6s WNS %8.1f ps, TNS %.1f ps" $mode $corner $check $slack \
        [sta::total_negative_slack -[expr {$delay eq "max" ? "max" : "min"}]]]
}
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 \
    > [file rootname $::env(TIMING_REPORT)]_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 1 \
    > [file rootname $::env(TIMING_REPORT)]_hold.txt
puts "final_timing: $mode $corner finished"
