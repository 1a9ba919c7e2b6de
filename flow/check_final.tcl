# SLVT share and stall slack of a routed DEF with its SPEF at SS. Run by
# openroad with CHECK_DEF, CHECK_SPEF, CHECK_SDC and CHECK_REPORT in the
# environment. Exits 1 on any failure.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach flavour {L SL R} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_SS_nldm_2*.lib*] {
        read_liberty $library
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set report [open $::env(CHECK_REPORT) w]
set failures 0
proc result {ok item detail} {
    global failures report
    if {$ok} {
        puts $report "PASS $item: $detail"
    } else {
        puts $report "FAIL $item: $detail"
        incr failures
    }
}

# SLVT share of the standard cells, taps and fillers aside
set counts [dict create L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match TAPCELL* $cell] || [string match FILLER* $cell] || [string match DECAP* $cell]} {
        continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $cell -> flavour]} {
        dict incr counts $flavour
    }
}
set logic [tcl::mathop::+ {*}[dict values $counts]]
if {$logic == 0} {
    error "check_final: no standard cells found"
}
set share [expr {100.0 * [dict get $counts SL] / $logic}]
result [expr {$share <= 35.0}] "SLVT share at most 35%" [format "%.1f%% of %d cells" $share $logic]

# The stall has no timing exception, so its paths must meet setup on
# their own: the broadcast from each stall flip-flop and the paths into it.
set stall_flops [get_cells {u_arbiter.stall_arb* u_accum.stall_out*}]
if {[llength $stall_flops] != 2} {
    error "check_final: expected the two stall flip-flops, found [llength $stall_flops]"
}
foreach flop $stall_flops {
    set name [get_full_name $flop]
    set from_slack [get_property [get_pins -of_objects $flop -filter "direction == output"] slack_max]
    set to_slack [get_property [get_pins -of_objects $flop -filter "name == D"] slack_max]
    if {![string is double -strict $from_slack] || ![string is double -strict $to_slack]} {
        error "check_final: no timed path at $name"
    }
    result [expr {$from_slack >= 0}] "stall broadcast from $name meets setup" [format "%.1f ps" $from_slack]
    result [expr {$to_slack >= 0}] "paths into $name meet setup" [format "%.1f ps" $to_slack]
}

close $report
puts "check_final: $failures failures"
exit [expr {$failures ? 1 : 0}]
