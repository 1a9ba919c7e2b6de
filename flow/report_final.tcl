# Slack by corner on the extracted wires, and the cells of the routed layout.
# The final report reads the SPEF once for all corners, which leaves hold at
# the fast corner a few ps off, so each corner reads it again here.

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/final_summary.txt w]

# worst slack by corner
foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
        set worst 1e30
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        puts $report [format "%-5s %-5s WNS %8.1f ps" $corner $check $worst]
    }
}
puts $report [format "setup TNS %.1f ps, hold TNS %.1f ps" \
    [sta::total_negative_slack -max] [sta::total_negative_slack -min]]

# cells without fill, decap and taps, and the core's utilisation
set block [ord::get_db_block]
set cells 0
set area 0.0
set buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
        incr buffers
    }
}
puts $report [format "cells %d (buffers %d), cell and macro area %.0f um2" $cells $buffers $area]
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS_DIR)/final_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/final_hold_paths.txt
puts "report_final: finished"
