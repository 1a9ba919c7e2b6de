# Hold ECO on the routed design, before the fillers: a delay buffer in front
# of each endpoint whose hold slack at FF, on the extracted wires, is under
# the margin; the cut nets get new guides from incremental global routing,
# and the detailed router then lays every net again from the guides. Run by
# openroad with ECO_DEF (routed DEF), ECO_GUIDES (its route guides),
# ECO_LIBS_SS and ECO_LIBS_FF (each corner's libraries, with the register
# file's one view), ECO_SDC, ECO_OUT (routed DEF written), ECO_REPORT,
# ECO_MARKERS and NUM_CORES in the environment.
#
# Routing only the cut nets and keeping every other wire failed twice on
# this design's DEF: with the guides of every net read, the detailed
# router's first round counted 2.8 million violations and then crashed;
# with guides on the cut nets alone, it reported pins not reached 15,068
# times and crashed again. So every wire goes, and the
# router starts from the guides, as the first detailed route did.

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

read_def $::env(ECO_DEF)
read_guides $::env(ECO_GUIDES)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Hold at FF read about 2 ps better here than in sign-off's extraction, and
# a block's hold reads a few ps worse in the chip's flat timing than alone.
# With a margin of 8 ps, endpoints that the ECO left alone came out of the
# new route at +1.3 ps in sign-off, 6.7 ps under their 8 ps (run route-3),
# so the ECO takes every endpoint under 12 ps.
set margin 12.0
set buffer_cell BUFx2_ASAP7_75t_R
# A buffer costs a D input about this much setup at SS; an endpoint with
# less setup slack than this gets no buffer and stays a listed miss.
set setup_reserve 30.0
set report [open $::env(ECO_REPORT) w]
set spef [file rootname $::env(ECO_OUT)].spef

proc extract {} {
    global platform spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

proc slack_at {pin delay corner} {
    set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1]
    if {![llength $paths]} {
        return 1e30
    }
    get_property [lindex $paths 0] slack
}

define_process_corner -ext_model_index 0 X
extract

# endpoints under the margin at FF, worst first
set endpoints {}
foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $margin] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts $report [format "endpoints under %.1f ps of hold at FF: %d" $margin [llength $endpoints]]
# Route-3's routed layout had 2,335 endpoints under 12 ps, most of them scan
# inputs; many more would mean the flow's own repair fell short.
if {[llength $endpoints] > 4000} {
    error "eco: [llength $endpoints] hold endpoints under the margin, too many for an ECO; the flow's repair must take them"
}
if {![llength $endpoints]} {
    # The routed DEF goes on as it is; one written from this session, after
    # extraction, would lose the router's patches (see below).
    close $report
    file copy -force $::env(ECO_DEF) $::env(ECO_OUT)
    puts "eco: finished"
    exit
}

# Cells in place now stay where they are; only the new buffers move.
set statuses [dict create]
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.05
global_route -start_incremental
set touched [dict create]
set count 0
set skipped 0
foreach entry $endpoints {
    lassign $entry name before
    set pin [get_pins $name]
    set setup [slack_at $pin max SS]
    if {$setup < $setup_reserve} {
        puts $report [format "%-60s %7.1f ps, no buffer: setup slack at SS %.1f ps" $name $before $setup]
        incr skipped
        continue
    }
    set slack $before
    set added 0
    while {$slack < $margin && $added < 4} {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set box [$iterm getBBox]
        dict set touched $net 1
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
            -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
            -buffer_name eco_hold_buf_ -net_name eco_hold_net_
        # The command appends a number to the names it is given, so the new
        # net is found from the endpoint.
        set new_net [$iterm getNet]
        if {$new_net eq $net} {
            error "eco: no buffer was inserted in front of $name"
        }
        dict set touched $new_net 1
        incr added
        incr count
        set slack [slack_at $pin min FF]
    }
    puts $report [format "%-60s %7.1f ps, %d buffer(s), %7.1f ps before routing" $name $before $added $slack]
}
puts $report "buffers added: $count, endpoints left for their setup slack: $skipped"
flush $report

foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
        $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
}
check_placement

# The cut nets get new guides; then every wire goes.
global_route -end_incremental
dict for {net _} $touched {
    if {![llength [$net getGuides]]} {
        error "eco: net [$net getName] has no route guide"
    }
}
set wires 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
}
puts $report "nets cut: [dict size $touched], wires taken off for the new route: $wires"
flush $report
detailed_route -output_drc $::env(ECO_MARKERS) -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
check_antennas

# The DEF is written before the wires are extracted again: extraction
# re-encodes every wire as ordered paths and drops the router's patches
# (204,809 rectangles fell to 265 on route-2's DEF), and a DEF written after
# it failed sign-off's routing and DRC checks on minimum area and via
# enclosure.
write_def $::env(ECO_OUT)

# slack after the route, on extracted wires
extract
set worst 1e30
foreach entry $endpoints {
    set worst [expr {min($worst, [slack_at [get_pins [lindex $entry 0]] min FF])}]
}
puts $report [format "worst hold slack of these endpoints after the route: %.1f ps" $worst]
foreach corner {SS FF} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
        puts $report [format "%s %s WNS after the route: %.1f ps" $corner $check [get_property [lindex $paths 0] slack]]
    }
}
close $report
puts "eco: finished"
