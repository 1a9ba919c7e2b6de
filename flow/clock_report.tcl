# Clock insertion delay and skew over every register and register-file clock
# pin, and the buffers in front of the register-file inputs, at one corner of
# a routed DEF with its SPEF. Run by openroad with CHECK_DEF, CHECK_SPEF,
# CHECK_SDC, CHECK_CORNER (SS or FF), CHECK_CONFIG (flow/config.mk) and
# CHECK_REPORT in the environment. Exits 1 on any failure.

# The skew limit is the tree's own bound.
set config [read [open $::env(CHECK_CONFIG)]]
if {![regexp -line {^export CTS_ARGS\s*=.*-max_skew\s+([0-9.]+)} $config -> limit]} {
    error "no -max_skew in CTS_ARGS of $::env(CHECK_CONFIG)"
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

set corner $::env(CHECK_CORNER)
foreach flavour {L SL R} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${corner}_nldm_2*.lib*] {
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
        puts $report "PASS $item"
    } else {
        puts $report "FAIL $item: $detail"
        incr failures
    }
}

# clock pins by clock: flip-flops and register files; clock gates are not
# sinks. The write clock of a register file launches nothing, so it is no
# register clock to the timer.
set pins [dict create]
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set pins [get_full_name $pin] $pin
    }
}
set macro_pins {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]] {
    if {[llength [get_property $pin clocks]]} {
        dict set pins [get_full_name $pin] $pin
        lappend macro_pins [get_full_name $pin]
    }
}
set sinks [dict create]
foreach pin [dict values $pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        dict lappend sinks "" $pin
        continue
    }
    dict lappend sinks [get_name [lindex $clocks 0]] $pin
}
set stray {}
if {[dict exists $sinks ""]} {
    set stray [lmap pin [dict get $sinks ""] {get_full_name $pin}]
}
result [expr {![llength $stray]}] "every register clock pin on one clock" \
    "[llength $stray] pins, such as [lindex $stray 0]"

# insertion delay and skew by clock
puts $report [format "\n%-9s %-7s %6s %8s %8s %8s %8s" clock sinks macros min mean max skew]
foreach clock [lsort [dict keys $sinks]] {
    if {$clock eq ""} {
        continue
    }
    set latencies {}
    set macro_latencies {}
    set unclocked {}
    foreach pin [dict get $sinks $clock] {
        set latency [get_property $pin arrival_max_rise]
        if {$latency > 1e6} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        lappend latencies $latency
        if {[get_full_name $pin] in $macro_pins} {
            lappend macro_latencies [list $latency [get_full_name $pin]]
        }
    }
    result [expr {![llength $unclocked]}] "$clock reaches every sink" \
        "[llength $unclocked] sinks, such as [lindex $unclocked 0]"
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $report [format "%-9s %7d %6d %8.1f %8.1f %8.1f %8.1f" $clock [llength $latencies] \
        [llength $macro_latencies] $low $mean $high [expr {$high - $low}]]
    result [expr {$high - $low <= $limit}] "$clock skew at most $limit ps" [format "%.1f ps" [expr {$high - $low}]]

    # Register files hang on the register tree, so each one sees the edge of
    # the flip-flops around it.
    set stray {}
    foreach item $macro_latencies {
        lassign $item latency name
        if {abs($latency - $mean) > $limit} {
            lappend stray [format "%s at %.1f ps" $name $latency]
        }
    }
    result [expr {![llength $stray]}] "$clock register files within $limit ps of the mean" \
        "[llength $stray] pins, such as [lindex $stray 0]"
}

# Buffers and delay cells in front of each register-file input: the hold
# repair's, and any that setup or slew repair put there.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set buffers [dict create]
set inputs 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [llength [get_property $pin clocks]]} {
            continue
        }
        incr inputs
        set cell [driver_of [$iterm getNet]]
        while {$cell ne "" && [regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
            dict set buffers [$cell getName] 1
            set cell [driver_of [[$cell findITerm A] getNet]]
        }
    }
}
set count [dict size $buffers]
puts $report [format "\nregister-file inputs %d, buffers in front of them %d (%.2f an input)" \
    $inputs $count [expr {double($count) / $inputs}]]
result [expr {$count <= 2 * $inputs}] "at most two buffers an input" "$count buffers"

close $report
puts "clock_report: $failures failures"
exit [expr {$failures ? 1 : 0}]
