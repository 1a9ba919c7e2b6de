# Hold ECO on the routed design, before the fillers: a delay buffer in front
# of each endpoint that the selection found under the margin at FF, new
# guides for the cut nets by incremental global routing, and the detailed
# router on the nets that changed. Every other wire stays. Run by openroad
# with ECO_ODB (routed database), ECO_DEF (its DEF), ECO_LIBS_SS, ECO_LIBS_FF,
# ECO_SDC, ECO_SPEF and ECO_ENDPOINTS (from the selection), ECO_ROUTE_MARKERS
# (the first detailed route's markers), ECO_OUT (routed DEF written),
# ECO_REPORT, ECO_MARKERS and NUM_CORES in the environment. Markers that the
# first detailed route left are mended here too.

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
foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(ECO_MARGIN)
set buffer_cell BUFx2_ASAP7_75t_R
# A buffer costs a D input about this much setup at SS; an endpoint with
# less setup slack than this gets no buffer and stays a listed miss.
set setup_reserve 30.0
set report [open $::env(ECO_REPORT) w]

set endpoints {}
set list [open $::env(ECO_ENDPOINTS)]
while {[gets $list line] >= 0} {
    lappend endpoints $line
}
close $list
puts $report [format "endpoints under %.1f ps of hold at FF: %d" $margin [llength $endpoints]]
# The flow's own repair before routing aims above this margin, so only a few
# hundred endpoints should be left; many more mean that repair fell short.
if {[llength $endpoints] > 1500} {
    error "eco: [llength $endpoints] hold endpoints under the margin, too many for an ECO; the flow's repair must take them"
}

# Markers that the first detailed route left (its report, ECO_ROUTE_MARKERS).
# Each names its nets as "net:NAME" on a srcs line and its area on a bbox
# line in microns; a marker without both stops the ECO.
proc read_markers {path} {
    set markers {}
    set file [open $path]
    set type ""
    set nets {}
    while {[gets $file line] >= 0} {
        if {[regexp {^violation type:\s*(.*)$} $line - found]} {
            if {$type ne ""} {
                error "eco: marker '$type' in $path has no bbox line"
            }
            set type $found
            set nets {}
            set blocked 0
        } elseif {[regexp {^\s*srcs:(.*)$} $line - sources]} {
            foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
                lappend nets $name
            }
            set blocked [regexp {obstruction:} $sources]
        } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                $line - x0 y0 x1 y1 layer]} {
            if {$type eq ""} {
                error "eco: bbox line without a marker in $path: $line"
            }
            lappend markers [list $type $layer $x0 $y0 $x1 $y1 $nets $blocked]
            set type ""
        } elseif {$type eq "" && [string trim $line] ne ""} {
            error "eco: line not understood in $path: $line"
        }
    }
    close $file
    if {$type ne ""} {
        error "eco: marker '$type' in $path has no bbox line"
    }
    return $markers
}
set markers [read_markers $::env(ECO_ROUTE_MARKERS)]
puts $report "markers left by the detailed route: [llength $markers]"

if {![llength $endpoints] && ![llength $markers]} {
    puts $report "markers left after the ECO: 0, of which against the notch's obstruction alone: 0"
    close $report
    file copy -force $::env(ECO_DEF) $::env(ECO_OUT)
    puts "eco: finished"
    exit
}

proc slack_at {pin delay corner} {
    set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1]
    if {![llength $paths]} {
        return 1e30
    }
    get_property [lindex $paths 0] slack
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
    lassign $entry name before setup
    if {$setup < $setup_reserve} {
        puts $report [format "%-60s %7.1f ps, no buffer: setup slack at SS %.1f ps" $name $before $setup]
        incr skipped
        continue
    }
    set pin [get_pins $name]
    set slack $before
    set added 0
    while {$slack < $margin && $added < 4} {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set box [$iterm getBBox]
        dict set touched [$net getName] 1
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
            -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
            -buffer_name eco_hold_buf_ -net_name eco_hold_net_
        # The command appends a number to the names it is given, so the new
        # net is found from the endpoint.
        set new_net [$iterm getNet]
        if {$new_net eq $net} {
            error "eco: no buffer was inserted in front of $name"
        }
        dict set touched [$new_net getName] 1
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

# The cut nets lose their wires and get new guides; every other net keeps
# its wires for the router.
proc cut_wires {names} {
    set block [ord::get_db_block]
    set cut 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cut
        }
    }
    return $cut
}
set cut [cut_wires [dict keys $touched]]
global_route -end_incremental
foreach name [dict keys $touched] {
    if {![llength [[$block findNet $name] getGuides]]} {
        error "eco: net $name has no route guide"
    }
}
puts $report "nets touched: [dict size $touched], wires cut: $cut"

# A new buffer near a cell can leave one of the cell's pins without an
# access point while the wires around it stay (DRT-1231 in run eco-1, on a
# scan enable pin near the buffer in front of the same flip-flop's D input,
# with its own net's wire taken off). The nets of every cell within 2 um and
# one row of a new buffer therefore lose their wires too; they keep their
# guides.
set reach [expr {2 * $dbu}]
set rows [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
proc nets_near {box} {
    global row_height
    set area [odb::Rect]
    $area init [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $row_height}]
    return [nets_in $area]
}
# nets of the cells whose row lies within one row of the area and that come
# within 2 um of it sideways
proc nets_in {area} {
    global rows reach row_height
    set names {}
    dict for {y entries} $rows {
        if {$y < [$area yMin] - $row_height || $y > [$area yMax]} {
            continue
        }
        foreach entry $entries {
            lassign $entry x0 x1 other
            if {$x1 >= [$area xMin] - $reach && $x0 <= [$area xMax] + $reach} {
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        lappend names [$net getName]
                    }
                }
            }
        }
    }
    return $names
}
set nearby [dict create]
foreach inst [$block getInsts] {
    if {[string match eco_hold_buf_* [$inst getName]]} {
        foreach name [nets_near [$inst getBBox]] {
            dict set nearby $name 1
        }
    }
}
set cut_near [cut_wires [dict keys $nearby]]
puts $report "nets of cells near the new buffers: [dict size $nearby], wires cut: $cut_near"

# The router's markers are mended the same way: the nets that a marker
# names and the nets of the cells within 2 um and one row of it lose their
# wires and are routed again from their guides. So do the nets whose guides
# pass within 1 um of a marker that is not against the notch's obstruction
# alone, since a wire laid past the marker is as much in the way as one
# that ends there: release-2's first detailed route left a short on M3 at
# the inner corner of the L, between the net of the flip-flop under the
# corner and a net that passes it, and in trial eco-8, which cut only the
# nets of the cells near it, the route mended it and left a new short a
# track over against another passing net through two more rounds (run
# records release-2 and eco-8). With the passing nets cut too (trial
# eco-guides) the route ended with no marker but the notch's.
proc nets_through {x0 y0 x1 y1 grow} {
    global dbu
    set lx [expr {round(($x0 - $grow) * $dbu)}]
    set ly [expr {round(($y0 - $grow) * $dbu)}]
    set hx [expr {round(($x1 + $grow) * $dbu)}]
    set hy [expr {round(($y1 + $grow) * $dbu)}]
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMax] > $lx && [$box xMin] < $hx && [$box yMax] > $ly && [$box yMin] < $hy} {
                lappend names [$net getName]
                break
            }
        }
    }
    return $names
}
set at_markers [dict create]
foreach marker $markers {
    lassign $marker type layer x0 y0 x1 y1 nets blocked
    foreach name $nets {
        dict set at_markers $name 1
    }
    set area [odb::Rect]
    $area init [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set near [nets_in $area]
    foreach name $near {
        dict set at_markers $name 1
    }
    if {!$blocked || [llength $nets] > 1} {
        set through [nets_through $x0 $y0 $x1 $y1 1.0]
        foreach name $through {
            dict set at_markers $name 1
        }
        puts $report "nets whose guides pass within 1 um of the marker: [llength $through]"
    }
    puts $report [format "marker %s on %s at (%.3f, %.3f): nets %s, %d nets near it" $type $layer $x0 $y0 \
        [join $nets " "] [llength $near]]
}
set cut_markers [cut_wires [dict keys $at_markers]]
puts $report "nets at the markers: [dict size $at_markers], wires cut: $cut_markers"
flush $report

# Should the router still stop on such a pin, the nets near that pin lose
# their wires and the route starts again. After two such stops every wire
# goes and the router lays the design again from the guides, as the first
# detailed route did.
set tries 0
while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(ECO_MARKERS) -droute_end_iter 30 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    incr tries
    set stuck {}
    foreach {- inst term} [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $text] {
        set found [$block findInst $inst]
        if {$found ne "NULL"} {
            lappend stuck "$inst/$term"
            cut_wires [nets_near [$found getBBox]]
        }
    }
    if {$tries > 3 || ![llength $stuck]} {
        error "eco: detailed route failed: $message"
    }
    if {$tries >= 3} {
        set wires 0
        foreach net [$block getNets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr wires
            }
        }
        puts $report "route stopped on pins without access: $stuck; every wire is taken off ($wires) and the design routed again from the guides"
    } else {
        puts $report "route stopped on pins without access: $stuck; the nets near them lose their wires"
    }
    flush $report
}
puts $report "detailed route tries: [expr {$tries + 1}]"

# A marker against the notch's obstruction alone is a shape of ours that
# comes nearer the notch's edge than the router's spacing to an obstruction:
# in run pilot, via landings on the last M3 and M5 tracks before the west
# edge, 13 and 61 nm from it. There is no metal in the notch, so the kit's
# rules do not see them, and the router kept them through 60 iterations,
# also with the nets routed again and a temporary obstruction round each
# marker (run pilot, ECO trial). They are listed and left; the chip keeps
# its own spacing to the L (integration notes). Any other marker gets up to
# two more rounds, in which the nets at, near and past it lose their wires
# again, and fails the ECO if it stays.
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
proc at_notch {marker} {
    global notch_x notch_y
    lassign $marker type layer x0 y0 x1 y1 nets blocked
    if {!$blocked || [llength $nets] > 1} {
        return 0
    }
    set west [expr {abs($x1 - $notch_x) < 0.001 && $y1 >= $notch_y}]
    set south [expr {abs($y1 - $notch_y) < 0.001 && $x1 >= $notch_x}]
    expr {$west || $south}
}
proc other_markers {} {
    if {![file exists $::env(ECO_MARKERS)]} {
        error "eco: the router wrote no marker report"
    }
    set other {}
    foreach marker [read_markers $::env(ECO_MARKERS)] {
        if {![at_notch $marker]} {
            lappend other $marker
        }
    }
    return $other
}
for {set round 1} {$round <= 2} {incr round} {
    set left [other_markers]
    if {![llength $left]} {
        break
    }
    set again [dict create]
    foreach marker $left {
        lassign $marker type layer x0 y0 x1 y1 nets blocked
        foreach name $nets {
            dict set again $name 1
        }
        set area [odb::Rect]
        $area init [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        foreach name [nets_in $area] {
            dict set again $name 1
        }
        # the passing nets within 2 um in the first round, 4 um in the second
        foreach name [nets_through $x0 $y0 $x1 $y1 [expr {2.0 * $round}]] {
            dict set again $name 1
        }
        puts $report [format "round %d: marker %s on %s at (%.3f, %.3f), nets %s" $round $type $layer $x0 $y0 [join $nets " "]]
    }
    set cut_again [cut_wires [dict keys $again]]
    puts $report "round $round: [llength $left] markers, nets at and near them: [dict size $again], wires cut: $cut_again"
    flush $report
    detailed_route -output_drc $::env(ECO_MARKERS) -droute_end_iter 30 -verbose 1
}
set all [read_markers $::env(ECO_MARKERS)]
set notch 0
foreach marker $all {
    if {[at_notch $marker]} {
        incr notch
        lassign $marker type layer x0 y0 x1 y1 nets
        puts $report [format "left against the notch's obstruction: %s on %s at (%.3f, %.3f), net %s" $type $layer $x0 $y0 $nets]
    }
}
puts $report "markers left after the ECO: [llength $all], of which against the notch's obstruction alone: $notch"
if {[llength $all] > $notch} {
    error "eco: [expr {[llength $all] - $notch}] router markers left, listed in $::env(ECO_MARKERS)"
}

if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
check_antennas

# The DEF is written before the wires are extracted again, because
# extraction drops the router's patches.
write_def $::env(ECO_OUT)

# slack after the route, on extracted wires
source [file join [file dirname [info script]] via_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(ECO_OUT)].spef
write_spef $spef
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
set worst 1e30
foreach entry $endpoints {
    set worst [expr {min($worst, [slack_at [get_pins [lindex $entry 0]] min FF])}]
}
puts $report [format "worst hold slack of these endpoints after the route: %.1f ps" $worst]
foreach corner {SS FF} {
    foreach {check delay} {setup max hold min} {
        set slack 1e30
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
            set slack [expr {min($slack, [get_property $path slack])}]
        }
        puts $report [format "%s %s WNS after the route: %.1f ps" $corner $check $slack]
    }
}
close $report
puts "eco: finished"
