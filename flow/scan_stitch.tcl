# Scan insertion, second half: after the first global placement the scan
# flip-flops are joined into 16 chains by location. Chain 15 holds the
# ring_clk flip-flops and chains 0 to 14 share the core_clk ones evenly. The
# core flip-flops are cut into 15 vertical strips of equal count. Each chain
# climbs the west half of its strip and comes back down the east half, so
# that both of its ends lie near the scan pins on the south edge.
#
# SDFH has only QN, so every chain inverts at each stage.

set block [ord::get_db_block]
set chain_count 16
set core_chains 15

proc driver_of {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [list pin $iterm]
        }
    }
    return {}
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq {}} {
            return ""
        }
        lassign $driver kind object
        if {$kind eq "port"} {
            return [$object getName]
        }
        set cell [$object getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set iterm [$cell findITerm CLK]
            continue
        }
        set inputs {}
        foreach pin [$cell getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set iterm [lindex $inputs 0]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Removes the cells that drove a port before it was stitched, once they drive nothing.
proc remove_dead_drivers {net} {
    set dead [list $net]
    while {[llength $dead]} {
        set net [lindex $dead 0]
        set dead [lrange $dead 1 end]
        if {[llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        foreach cell $drivers {
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend dead [$iterm getNet]
                }
            }
            odb::dbInst_destroy $cell
        }
        odb::dbNet_destroy $net
    }
}

# scan flip-flops by clock
set domains [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
        error "scan flip-flop [$inst getName] is clocked from '$clock'"
    }
    dict lappend domains $clock $inst
}

# Flip-flops that take data from another clock, synchroniser first stages
# among them. A chain must not end on one, or the scan output would load it.
proc foreign_fanin {inst clock} {
    set pending [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 4 && [llength $pending]} {incr level} {
        set next {}
        foreach net $pending {
            set driver [driver_of $net]
            if {[lindex $driver 0] ne "pin"} {
                continue
            }
            set source [[lindex $driver 1] getInst]
            set master [[$source getMaster] getName]
            if {[string match SDFH* $master] || [string match DFF* $master]} {
                if {[clock_port [$source findITerm CLK]] ne $clock} {
                    return 1
                }
                continue
            }
            foreach pin [$source getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    lappend next [$pin getNet]
                }
            }
        }
        set pending $next
    }
    return 0
}

set first_stages {}
dict for {clock members} $domains {
    foreach inst $members {
        if {[foreign_fanin $inst $clock]} {
            dict set first_stages [$inst getName] 1
        }
    }
}

# order each chain
set ranked {}
foreach inst [dict get $domains core_clk] {
    lassign [centre $inst] x y
    lappend ranked [list $x $y $inst]
}
set ranked [lsort -integer -index 0 $ranked]
set total [llength $ranked]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    set strip [lrange $ranked $first $last]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    lappend chains [lmap item [concat $up $down] {lindex $item 2}]
}
set ring {}
foreach inst [dict get $domains ring_clk] {
    lassign [centre $inst] x y
    lappend ring [list $x $y $inst]
}
lappend chains [lmap item [lsort -integer -index 0 $ring] {lindex $item 2}]

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain\tclock\tlength\tfirst\tlast"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    if {![llength $members]} {
        error "scan chain $chain is empty"
    }

    # keep a synchroniser's first stage off the end
    set end [expr {[llength $members] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [[lindex $members $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan chain $chain holds only synchroniser first stages"
    }
    if {$index != $end} {
        set swap [lindex $members $index]
        lset members $index [lindex $members $end]
        lset members $end $swap
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_out"]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL"} {
        remove_dead_drivers $old
    }

    set clock [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
    puts $report "$chain\t$clock\t[llength $members]\t[[lindex $members 0] getName]\t[[lindex $members end] getName]"
}
close $report
puts "Scan stitch: $chain_count chains, [dict size $first_stages] flip-flops fed from another clock kept off chain ends"
