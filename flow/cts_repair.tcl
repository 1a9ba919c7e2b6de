# After the tree: register files onto the register tree, the constraints read
# again against the built tree, then setup and hold repair.

set block [ord::get_db_block]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_tree_cell {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# The nets that a clock reaches through tree buffers and inverters alone,
# with no clock gate between, and of these the ones that clock flip-flops.
proc ungated_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set clocks_flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_tree_cell $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
                set clocks_flops 1
            }
        }
        if {$clocks_flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

# The net that drives a cell's input A, and the cell that drives a net.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Clock arrivals on wires estimated from placement: the latest at a set of
# pins, and the latest at the flip-flops.
proc latest_arrivals {pins} {
    estimate_parasitics -placement
    set latest -1e30
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    set flops -1e30
    foreach pin $::flop_pins {
        set flops [expr {max($flops, [get_property $pin arrival_max_rise])}]
    }
    list $latest $flops
}

# The mean clock arrival at the flip-flops: the register files aim at it.
estimate_parasitics -placement
# The flow sources this file inside a procedure, so the list that the
# procedure above reads is global.
set ::flop_pins {}
set arrivals {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
    if {[regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend ::flop_pins $pin
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set flop_latest [tcl::mathfunc::max {*}$arrivals]
puts [format "Clock arrival at %d flip-flops: mean %.1f ps, latest %.1f ps" [llength $arrivals] $flop_mean $flop_latest]

# Each register file gets a leaf buffer of its own beside the nearest
# ungated leaf. Its two clock pins load 50 fF, as much as 80 flip-flops, and
# on a shared leaf they slowed that leaf by 90 ps and broke the clock slew
# limit. Fed from the leaf's own input net, the buffer came about 27 ps after
# the flip-flops' mean, and its input slowed the leaves beside it (run
# route-3). So it is fed from that net or one of the three above it, either
# straight or through a small buffer that adds delay and spares the tree the
# big buffer's input, whichever brings the pins nearest the mean without
# making any flip-flop's clock later.
set macros [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry iterm root_name
    dict lappend macros [[$iterm getInst] getName] $entry
}
set count 0
dict for {name entries} $macros {
    lassign [lindex $entries 0] iterm root_name
    set leaves [ungated_leaves [$block findNet $root_name]]
    if {![llength $leaves]} {
        error "no ungated leaf of $root_name for $name"
    }
    lassign [pin_centre $iterm] x y
    set best ""
    foreach net $leaves {
        foreach sink [$net getITerms] {
            lassign [pin_centre $sink] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
    }
    set leaf_driver [driver_of [lindex $best 1]]
    set feeds [list [[$leaf_driver findITerm A] getNet]]
    while {[llength $feeds] < 4} {
        set upper [driver_of [lindex $feeds end]]
        if {$upper eq "" || ![is_tree_cell $upper]} {
            break
        }
        lappend feeds [[$upper findITerm A] getNet]
    }

    # A strong buffer of the leaf driver's flavour, so that the pins see a
    # sharp edge, and a small one that may go in front of it.
    regexp {_ASAP7_75t_[A-Z]+$} [[$leaf_driver getMaster] getName] flavour
    incr count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f$flavour] clkbuf_regfile_$count]
    set front [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f$flavour] clkbuf_regfile_front_$count]
    set net [odb::dbNet_create $block clknet_regfile_$count]
    set front_net [odb::dbNet_create $block clknet_regfile_front_$count]
    $net setSigType CLOCK
    $front_net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$front findITerm Y] connect $front_net
    set pins {}
    foreach entry $entries {
        [lindex $entry 0] connect $net
        lappend pins [get_pins $name/[[[lindex $entry 0] getMTerm] getName]]
    }

    # beside the pins, outside the halo; detailed placement puts them in rows
    set macro_box [[$block findInst $name] getBBox]
    set halo [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
    set buffer_x [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - $halo : [$macro_box xMax] + $halo}]
    foreach cell [list $buffer $front] {
        $cell setLocation $buffer_x $y
        $cell setPlacementStatus PLACED
    }

    set choice ""
    foreach feed $feeds {
        foreach way {straight front} {
            if {$way eq "straight"} {
                [$front findITerm A] disconnect
                [$buffer findITerm A] connect $feed
            } else {
                [$front findITerm A] connect $feed
                [$buffer findITerm A] connect $front_net
            }
            lassign [latest_arrivals $pins] arrival flops
            set cost [expr {max(abs($arrival - $flop_mean), $flops - $flop_latest)}]
            puts [format "  %s from %s, %s: %.1f ps, flip-flops latest %.1f ps" $name [$feed getName] $way $arrival $flops]
            if {$choice eq "" || $cost < [lindex $choice 0]} {
                set choice [list $cost $feed $way $arrival $flops]
            }
        }
    }
    lassign $choice cost feed way arrival flops
    if {$way eq "straight"} {
        [$front findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        odb::dbInst_destroy $front
        odb::dbNet_destroy $front_net
    } else {
        [$front findITerm A] connect $feed
        [$buffer findITerm A] connect $front_net
    }
    set flop_latest [expr {max($flop_latest, $flops)}]
    puts [format "Register file %s on %s beside %s, fed from %s, %s: %.1f ps against a mean of %.1f ps" \
        $name [$buffer getName] [$leaf_driver getName] [$feed getName] $way $arrival $flop_mean]
}
global_connect

# Port budgets count from the mean arrival at the registers, which the
# constraints read only once the tree exists.
set ::clock_tree_built 1
source $::env(TCC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold on placement estimates reads several ps worse than on global-route
# wires, and the flow's margin of 15 ps took 16,183 buffers here and
# overflowed global routing at the inner corner. The tree's repair keeps
# 5 ps, and the repair after global routing takes hold to the full margin.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) 5
repair_timing_helper
set ::env(HOLD_SLACK_MARGIN) $hold_margin
detailed_placement
check_placement
