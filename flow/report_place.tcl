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

# The stall reaches every held register through clock-gate enables with no
# exception, so its broadcast from the two stall flip-flops and the paths into
# them are reported apart.
set stall_flops [get_cells {u_arbiter.stall_arb* u_accum.stall_out*}]
if {[llength $stall_flops] != 2} {
    error "report_place: expected the two stall flip-flops, found [llength $stall_flops]"
}
puts $report "\nstall paths"
foreach flop $stall_flops {
    set from_path [lindex [find_timing_paths -from $flop -path_delay max] 0]
    set to_path [lindex [find_timing_paths -to [get_pins -of_objects $flop -filter "direction == input"] -path_delay max] 0]
    puts $report [format "%-28s broadcast %7.1f ps to %s" [get_full_name $flop] [get_property $from_path slack] \
        [get_full_name [get_property $from_path endpoint]]]
    puts $report [format "%-28s into it   %7.1f ps" [get_full_name $flop] [get_property $to_path slack]]
}

# cells by unit and flavour
set counts {}
set areas {}
set flavours {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[string match TAPCELL* $cell]} {
        continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {![string match u_* $unit] || $unit eq [$inst getName]} {
        set unit tcc
    }
    dict incr counts $unit
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $cell -> flavour]} {
        dict incr flavours $flavour
    }
}
puts $report "\ncells and area (um2) by unit, taps left out"
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-20s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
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
