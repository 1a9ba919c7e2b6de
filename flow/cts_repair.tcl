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

# Each register file gets a leaf buffer of its own beside the nearest
# ungated leaf, fed from the same net. Its two clock pins load 50 fF, as much
# as 80 flip-flops, and on a shared leaf they slowed that leaf by 90 ps and
# broke the clock slew limit.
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
    set leaf_driver ""
    foreach pin [[lindex $best 1] getITerms] {
        if {[$pin isOutputSignal]} {
            set leaf_driver [$pin getInst]
        }
    }
    set feed [[$leaf_driver findITerm A] getNet]

    # A strong buffer of the leaf driver's flavour, so that the pins see a
    # sharp edge at about the leaf's delay.
    regexp {_ASAP7_75t_[A-Z]+$} [[$leaf_driver getMaster] getName] flavour
    set master [[ord::get_db] findMaster BUFx16f$flavour]
    incr count
    set buffer [odb::dbInst_create $block $master clkbuf_regfile_$count]
    set net [odb::dbNet_create $block clknet_regfile_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
        [lindex $entry 0] connect $net
    }

    # beside the pins, outside the halo; detailed placement puts it in a row
    set macro_box [[$block findInst $name] getBBox]
    set halo [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
    set buffer_x [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - $halo : [$macro_box xMax] + $halo}]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "Register file %s on %s beside %s, fed from %s" $name [$buffer getName] \
        [$leaf_driver getName] [$feed getName]]
}
global_connect

# Port budgets count from the mean arrival at the registers, which the
# constraints read only once the tree exists.
set ::clock_tree_built 1
source $::env(TCC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement
