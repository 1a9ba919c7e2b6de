# Timing and cell counts after global placement, at the slow corner with
# placement parasitics. Run in the flow's environment (make's run target).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/place_summary.txt w]

# setup and hold
puts $report [format "setup WNS %.1f ps" [sta::worst_slack -max]]
puts $report [format "setup TNS %.1f ps" [sta::total_negative_slack -max]]
puts $report [format "hold WNS %.1f ps" [sta::worst_slack -min]]
puts $report [format "hold TNS %.1f ps" [sta::total_negative_slack -min]]

# Unit of a pin: the first level of its instance name, or the port.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return "port $name"
    }
    set unit [lindex [split $name ./] 0]
    if {[string match u_* $unit]} {
        return $unit
    }
    return tcc
}

set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
    lappend worst [list [get_property $path slack] [unit_of [get_property $path startpoint]] \
        [unit_of [get_property $path endpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report "\nworst 10 setup endpoints"
puts $report [format "%10s  %-16s %-16s %s" slack start_unit end_unit endpoint]
foreach path [lrange [lsort -real -index 0 $worst] 0 9] {
    puts $report [format "%10.1f  %-16s %-16s %s" {*}$path]
}

# cells by unit and flavour
set counts {}
set flavours {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} {
        continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {![string match u_* $unit] || $unit eq [$inst getName]} {
        set unit tcc
    }
    dict incr counts $unit
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
        dict incr flavours $flavour
    }
}
puts $report "\ncells by unit (taps left out)"
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-20s %8d" $unit [dict get $counts $unit]]
}
set logic [tcl::mathop::+ {*}[dict values $flavours]]
puts $report "\ncells by threshold voltage"
foreach flavour [lsort [dict keys $flavours]] {
    puts $report [format "%-4s %8d %6.1f%%" $flavour [dict get $flavours $flavour] \
        [expr {100.0 * [dict get $flavours $flavour] / $logic}]]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS_DIR)/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/place_hold_paths.txt
check_setup -verbose > $::env(REPORTS_DIR)/place_check_setup.txt

# The synchroniser inputs behind the reset pins are timed by set_max_delay
# alone, which check_setup counts as unconstrained. Only endpoints that no
# path reaches at all are listed as faults.
set listing [split [read [open $::env(REPORTS_DIR)/place_check_setup.txt]] \n]
set open_ends [open $::env(REPORTS_DIR)/place_unconstrained.txt w]
set in_list 0
foreach line $listing {
    if {[string match "Warning:*" $line]} {
        set in_list [string match "*unconstrained endpoints*" $line]
        continue
    }
    set name [string trim $line]
    if {!$in_list || $name eq ""} {
        continue
    }
    set object [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    set timed 0
    foreach path [find_timing_paths -to $object -path_delay max] {
        if {[get_property $path slack] < 1e20} {
            set timed 1
        }
    }
    if {!$timed} {
        puts $open_ends $name
    }
}
close $open_ends
puts "report_place: finished"
