# Clock balance on global-route wires. Sourced by the global-route hook
# after a first global route, with the wires estimated from its guides.
#
# The tree is built and balanced on placement estimates. On global-route
# wires the gated subtrees of the accumulator (the live and snapshot gates)
# came out about 25 ps after the rest of core_clk, because their trunk nets
# carried up to 37% more capacitance than estimated (run clock-balance). Each
# clock gate drives a subtree of its own, and a cell's size inside that
# subtree moves only the sinks below the gate. Each subtree whose sinks lie
# off the median arrival by more than CLOCK_BALANCE_TOLERANCE ps is therefore
# sized again, cell by cell from the gate down (the gate itself, then each
# tree buffer), keeping the size that brings the subtree's earliest and
# latest sink nearest the median, in three passes. The register files' own
# clock buffers are sized the same way. No size is taken that raises the
# slew at a sink above the largest slew at any clock sink before the
# balance, or at a tree cell's input above the largest such slew before.
# Cells keep their threshold-voltage flavour. The hook is sourced inside a
# procedure, so the pin table that the procedures share is global.

proc cb_is_tree_cell {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc cb_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The timer's pin for each register clock pin, by database name.
set ::cb_pins [dict create]
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        continue
    }
    dict set ::cb_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [llength [get_property $pin clocks]]} {
            dict set ::cb_pins "[$inst getName]/[[$iterm getMTerm] getName]" $pin
        }
    }
}

# The sinks below a net, through tree buffers and inverters, and the tree
# cells on the way.
proc cb_subtree {net} {
    global cb_pins
    set sinks {}
    set cells {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[cb_is_tree_cell $inst]} {
                set out [cb_output_net $inst]
                if {$out ne "NULL"} {
                    lappend cells $inst
                    lappend pending $out
                }
                continue
            }
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $cb_pins $name]} {
                lappend sinks [dict get $cb_pins $name]
            }
        }
    }
    list $sinks $cells
}

proc cb_range {sinks} {
    set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

proc cb_slew {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]
}

proc cb_cost {sinks target} {
    lassign [cb_range $sinks] low high
    expr {max($high - $target, $target - $low)}
}

# the arrival spread of one clock's sinks
proc cb_spread {clock} {
    global cb_pins
    set arrivals {}
    foreach pin [dict values $cb_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq $clock} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set arrivals [lsort -real $arrivals]
    list [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
        [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set cb_block [ord::get_db_block]
set cb_db [ord::get_db]
set cb_tolerance $::env(CLOCK_BALANCE_TOLERANCE)

# Groups: each clock gate with its subtree; each register file's clock
# buffer, with the small buffer in front of it where there is one; and each
# leaf buffer of the tree that clocks flip-flops with no gate between.
set cb_groups {}
set cb_inside [dict create]
proc cb_group {head sinks knobs cells} {
    if {![llength $sinks]} {
        return
    }
    set clocks [lsort -unique [lmap pin $sinks {get_name [lindex [get_property $pin clocks] 0]}]]
    if {[llength $clocks] != 1} {
        return
    }
    # the pins whose slew a size can change besides the sinks: the tree
    # cells' inputs
    set watched {}
    foreach cell $cells {
        set input [get_pins -quiet [$cell getName]/A]
        if {$input ne ""} {
            lappend watched $input
        }
    }
    list [lindex $clocks 0] $head $sinks $knobs $watched
}
foreach inst [$cb_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        lassign [cb_subtree [[$inst findITerm GCLK] getNet]] sinks cells
        set group [cb_group $inst $sinks [concat [list $inst] $cells] $cells]
    } elseif {[string match clkbuf_regfile_* [$inst getName]] && ![string match clkbuf_regfile_front_* [$inst getName]]} {
        lassign [cb_subtree [cb_output_net $inst]] sinks cells
        set knobs [list $inst]
        set input [[$inst findITerm A] getNet]
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [string match clkbuf_regfile_front_* [[$iterm getInst] getName]]} {
                lappend knobs [$iterm getInst]
            }
        }
        set group [cb_group $inst $sinks $knobs $cells]
    } else {
        continue
    }
    foreach cell [lindex $group 3] {
        dict set cb_inside [$cell getName] 1
    }
    if {[llength $group]} {
        lappend cb_groups $group
    }
}
foreach inst [$cb_block getInsts] {
    if {![cb_is_tree_cell $inst] || [dict exists $cb_inside [$inst getName]]} {
        continue
    }
    set net [cb_output_net $inst]
    if {$net eq "NULL"} {
        continue
    }
    set sinks {}
    set pure 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $::cb_pins $name]} {
            lappend sinks [dict get $::cb_pins $name]
        } else {
            set pure 0
        }
    }
    if {$pure} {
        set group [cb_group $inst $sinks [list $inst] {}]
        if {[llength $group]} {
            lappend cb_groups $group
        }
    }
}

set ::cb_slew_limit 0
set ::cb_inner_limit 0
foreach group $cb_groups {
    set ::cb_slew_limit [expr {max($::cb_slew_limit, [cb_slew [lindex $group 2]])}]
    if {[llength [lindex $group 4]]} {
        set ::cb_inner_limit [expr {max($::cb_inner_limit, [cb_slew [lindex $group 4]])}]
    }
}

# Sizes in order of strength; a cell tries the four on either side of its own.
set ::cb_sizes(ICG) {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set ::cb_sizes(BUF) {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

# One group sized towards a target arrival, cell by cell, in two passes.
# Returns the number of cells that changed size.
proc cb_tune {sinks knobs watched target} {
    set db [ord::get_db]
    set cost [cb_cost $sinks $target]
    set changed 0
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach cell $knobs {
            set master [[$cell getMaster] getName]
            if {![regexp {^(ICG|BUF)(x[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} $master -> kind size flavour]} {
                continue
            }
            set sizes $::cb_sizes($kind)
            set at [lsearch -exact $sizes $kind$size]
            if {$at < 0} {
                continue
            }
            set best [list $cost $master]
            foreach choice [lrange $sizes [expr {max(0, $at - 4)}] [expr {$at + 4}]] {
                set candidate $choice$flavour
                set found [$db findMaster $candidate]
                if {$candidate eq $master || $found eq "NULL"} {
                    continue
                }
                $cell swapMaster $found
                set trial [cb_cost $sinks $target]
                if {$trial < [lindex $best 0] && [cb_slew $sinks] <= $::cb_slew_limit
                    && (![llength $watched] || [cb_slew $watched] <= $::cb_inner_limit)} {
                    set best [list $trial $candidate]
                }
            }
            $cell swapMaster [$db findMaster [lindex $best 1]]
            if {[lindex $best 1] ne $master} {
                incr changed
            }
            set cost [lindex $best 0]
        }
    }
    return $changed
}

# Round one aims every group at its clock's median arrival. Groups that
# cannot come early enough stay late; round two then aims at the latest
# arrival less 12 ps, where it lies above the median, so that the early
# groups follow them.
set cb_changed 0
set cb_tuned 0
foreach clock [lsort -unique [lmap group $cb_groups {lindex $group 0}]] {
    lassign [cb_spread $clock] count low high median
    puts [format "clock balance: %s, %d sinks from %.1f to %.1f ps (%.1f ps), median %.1f ps" \
        $clock $count $low $high [expr {$high - $low}] $median]
    set target $median
    foreach round {1 2} {
        foreach group $cb_groups {
            lassign $group group_clock head sinks knobs watched
            if {$group_clock ne $clock || [cb_cost $sinks $target] <= $cb_tolerance} {
                continue
            }
            incr cb_tuned
            lassign [cb_range $sinks] low high
            incr cb_changed [cb_tune $sinks $knobs $watched $target]
            lassign [cb_range $sinks] new_low new_high
            puts [format "clock balance: round %d, %s, %d sinks, %.1f..%.1f -> %.1f..%.1f ps" $round \
                [$head getName] [llength $sinks] $low $high $new_low $new_high]
        }
        lassign [cb_spread $clock] count low high
        puts [format "clock balance: %s after round %d from %.1f to %.1f ps (%.1f ps), aimed at %.1f ps" \
            $clock $round $low $high [expr {$high - $low}] $target]
        if {$high - 12.0 <= $target} {
            break
        }
        set target [expr {$high - 12.0}]
    }
}
puts [format "clock balance: %d group sizings, %d cells changed, slew kept under %.1f ps at the sinks and %.1f ps inside" \
    $cb_tuned $cb_changed $::cb_slew_limit $::cb_inner_limit]
