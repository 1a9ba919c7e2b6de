# Holds a placed DEF and the flow's settings to the floorplan and scan targets
# of the specification. Run by openroad with CHECK_DEF (the placed design) and
# CHECK_CONFIG (flow/config.mk) in the environment. Exits 1 on any failure.

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {ok item detail} {
    global failures
    if {$ok} {
        puts "PASS $item"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    expr {$value / $dbu}
}

# Whether two boxes {x0 y0 x1 y1} in um share any area.
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# flow settings
set config [read [open $::env(CHECK_CONFIG)]]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![regexp -line "^export $name\\s*=\\s*(\\S+)" $config -> value]} {
        error "$name is not set in $::env(CHECK_CONFIG)"
    }
    set setting($name) $value
}
result [expr {$setting(MIN_ROUTING_LAYER) eq "M2" && $setting(MAX_ROUTING_LAYER) eq "M7"}] \
    "signal layers M2 to M7" "the flow routes $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER)"

# outline: 3a by 2a, the NE quarter cut away
lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set a [expr {$die_height / 2}]
result [expr {abs($die_width - 3 * $a) < 0.01 && $die_x0 == 0 && $die_y0 == 0}] \
    "outline 3a by 2a" "die is $die_width by $die_height"
# Halving is exact in floating point, so the notch's edges equal the
# floorplan's to the bit, where 1.5 times a need not.
set notch [list [expr {$die_width / 2}] [expr {$die_height / 2}] $die_width $die_height]
puts [format "a = %.2f um, notch %s" $a $notch]

# notch: no rows, cells, wires or straps, and blocked for placement and routing
set in_notch {}
foreach row [$block getRows] {
    if {[overlaps [box_of [$row getBBox]] $notch]} {
        lappend in_notch [$row getName]
    }
}
result [expr {![llength $in_notch]}] "no rows in the notch" "[llength $in_notch] rows, such as [lindex $in_notch 0]"

# Global placement is not legal yet, so a cell counts by its centre.
proc centre_of {inst} {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    list [expr {$x - 1e-3}] [expr {$y - 1e-3}] [expr {$x + 1e-3}] [expr {$y + 1e-3}]
}
set in_notch {}
foreach inst [$block getInsts] {
    set box [expr {[[$inst getMaster] getType] eq "BLOCK" ? [box_of [$inst getBBox]] : [centre_of $inst]}]
    if {[overlaps $box $notch]} {
        lappend in_notch [$inst getName]
    }
}
result [expr {![llength $in_notch]}] "no cells in the notch" "[llength $in_notch] cells, such as [lindex $in_notch 0]"

set in_notch {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps [box_of $shape] $notch]} {
                lappend in_notch "[$net getName] on [[$shape getTechLayer] getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set bbox [$wire getBBox]
        if {$bbox ne "NULL" && [overlaps [box_of $bbox] $notch]} {
            lappend in_notch [$net getName]
        }
    }
}
result [expr {![llength $in_notch]}] "no wires or straps in the notch" "[llength $in_notch] shapes, such as [lindex $in_notch 0]"

set blocked 0
foreach blockage [$block getBlockages] {
    lassign [box_of [$blockage getBBox]] x0 y0 x1 y1
    if {![$blockage isSoft] && $x0 <= [lindex $notch 0] && $y0 <= [lindex $notch 1] &&
        $x1 >= $die_width && $y1 >= $die_height} {
        set blocked 1
    }
}
result $blocked "hard placement blockage over the notch" "none covers it"

set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
        lassign [box_of [$obstruction getBBox]] x0 y0 x1 y1
        if {[[$obstruction getBBox] getTechLayer] eq $layer && $x0 <= [lindex $notch 0] &&
            $y0 <= [lindex $notch 1] && $x1 >= $die_width && $y1 >= $die_height} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open_layers [$layer getName]
    }
}
result [expr {![llength $open_layers]}] "routing obstruction over the notch on every layer" "open on $open_layers"

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        dict set macros [$inst getName] $inst
    }
}
result [expr {[dict size $macros] == 10}] "ten macros" "found [dict size $macros]"

set clearance_faults {}
set place_faults {}
set pairs {}
dict for {name inst} $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set gap [tcl::mathfunc::min $x0 $y0 [expr {$die_width - $x1}] [expr {$die_height - $y1}]]
    if {$y1 > [lindex $notch 1]} {
        set gap [tcl::mathfunc::min $gap [expr {[lindex $notch 0] - $x1}]]
    }
    if {$x1 > [lindex $notch 0]} {
        set gap [tcl::mathfunc::min $gap [expr {[lindex $notch 1] - $y1}]]
    }
    if {$gap < 5.0 - 1e-6} {
        lappend clearance_faults [format "%s %.2f um" $name $gap]
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        lappend place_faults "$name is [$inst getPlacementStatus]"
    }

    if {[regexp {u_bank_([ab])([0-3])} $name -> side slice]} {
        set pair bank$slice
        set first [expr {$side eq "a"}]
    } elseif {[string match *u_rec_store* $name]} {
        set pair stores
        set first 1
    } elseif {[string match *u_acc_store* $name]} {
        set pair stores
        set first 0
    } else {
        lappend place_faults "$name is no bank or store"
        continue
    }
    dict set pairs $pair $first [list [$inst getOrient] $x0 $y0 $x1 $y1]
}
result [expr {![llength $clearance_faults]}] "macros 5 um clear of die edge and notch" [join $clearance_faults ", "]

# legal macros: inside the die, on the manufacturing grid, apart from each other
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set legal_faults {}
set names [dict keys $macros]
for {set i 0} {$i < [llength $names]} {incr i} {
    set inst [dict get $macros [lindex $names $i]]
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend legal_faults "[lindex $names $i] is off the grid"
    }
    lassign [box_of $box] x0 y0 x1 y1
    if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
        lappend legal_faults "[lindex $names $i] is outside the die"
    }
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
        if {[overlaps [box_of $box] [box_of [[dict get $macros [lindex $names $j]] getBBox]]]} {
            lappend legal_faults "[lindex $names $i] overlaps [lindex $names $j]"
        }
    }
}
result [expr {![llength $legal_faults]}] "macros legal" [join $legal_faults "; "]

# supplies: every cell and macro on VDD and VSS
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {![llength $open]}] "supply pins connected" "[llength $open] open, such as [lrange $open 0 2]"

# each pair faces inward: the first mirrored on the west, the second upright on the east
set quarter_width [expr {1.5 * $a}]
set expected [dict create bank0 {NW north west} bank3 {NW north east} bank1 {SW south west} \
    bank2 {SW south east} stores {SE south west}]
dict for {pair spot} $expected {
    if {![dict exists $pairs $pair 1] || ![dict exists $pairs $pair 0]} {
        lappend place_faults "pair $pair is incomplete"
        continue
    }
    lassign $spot quarter edge end
    lassign [dict get $pairs $pair 1] west_orient wx0 wy0 wx1 wy1
    lassign [dict get $pairs $pair 0] east_orient ex0 ey0 ex1 ey1
    if {$west_orient ne "MY" || $east_orient ne "R0" || $wx1 >= $ex0} {
        lappend place_faults "pair $pair: $west_orient at $wx0, $east_orient at $ex0"
    }
    set centre_x [expr {($wx0 + $ex1) / 2}]
    switch $quarter {
        NW {set inside [expr {$centre_x < $quarter_width && $wy0 >= $a}]}
        SW {set inside [expr {$centre_x < $quarter_width && $wy1 <= $a}]}
        SE {set inside [expr {$centre_x > $quarter_width && $wy1 <= $a}]}
    }
    set half [expr {$quarter eq "SE" ? $quarter_width : 0}]
    switch $end {
        west {set inside [expr {$inside && $centre_x < $half + $quarter_width / 2}]}
        east {set inside [expr {$inside && $centre_x >= $half + $quarter_width / 2}]}
    }
    if {$edge eq "north"} {
        set edge_gap [expr {$die_height - max($wy1, $ey1)}]
    } else {
        set edge_gap [expr {min($wy0, $ey0)}]
    }
    if {!$inside || $edge_gap > 6.0} {
        lappend place_faults [format "pair %s not at the %s edge of the %s quarter's %s end (centre %.1f, %.1f um off the edge)" \
            $pair $edge $quarter $end $centre_x $edge_gap]
    }
}
result [expr {![llength $place_faults]}] "macro pairs placed, fixed and facing inward" [join $place_faults "; "]

# keep-outs: no cell in a macro's halo
set halo_x $setting(MACRO_ROWS_HALO_X)
set halo_y $setting(MACRO_ROWS_HALO_Y)
set in_halo {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set box [centre_of $inst]
    dict for {name macro} $macros {
        lassign [box_of [$macro getBBox]] x0 y0 x1 y1
        if {[overlaps $box [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] \
                                  [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]]} {
            lappend in_halo [$inst getName]
        }
    }
}
result [expr {![llength $in_halo]}] "macro halos free of cells" "[llength $in_halo] cells, such as [lindex $in_halo 0]"

# pins by interface
set pin_faults {}
set hub_x [expr {0.75 * $a}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend pin_faults "$name is not placed"
        continue
    }
    lassign [box_of [$bterm getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set west [expr {$x0 <= 0.01}]
    set south [expr {$y0 <= 0.01}]
    switch -glob $name {
        cell_* {set ok [expr {$west && abs($y - $a) <= 0.5 * $a}]}
        clus_* {set ok [expr {$south && $x > $quarter_width && $x < $quarter_width + 0.75 * $a}]}
        ring_* {set ok [expr {$south && abs($x - $quarter_width) <= 0.1 * $a}]}
        core_clk - core_rst_n {set ok [expr {$south && abs($x - $hub_x) <= 0.1 * $a}]}
        scan_* {set ok [expr {$south && $x < $quarter_width / 2}]}
        default {set ok 0}
    }
    if {!$ok} {
        lappend pin_faults [format "%s at (%.2f, %.2f)" $name $x $y]
    }
}
result [expr {![llength $pin_faults]}] "pins on their interface's edge" "[llength $pin_faults] pins, such as [lrange $pin_faults 0 2]"

# scan: every flip-flop but the reset synchronisers' on one of 16 chains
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
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return ""
}

proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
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
        } else {
            set iterm [single_input $cell]
            if {$iterm eq ""} {
                return ""
            }
        }
    }
    return ""
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        dict set flops [$inst getName] $inst
        if {![string match SDF* $master]} {
            lappend plain [$inst getName]
        }
    }
}
set synchronisers [lsearch -all -inline -regexp $plain {^u_(core|ring)_rst_sync\.}]
result [expr {[llength $plain] == 4 && [llength $synchronisers] == 4}] \
    "plain flip-flops only in the four reset synchroniser stages" "[llength $plain] plain: [lrange $plain 0 5]"

# The scan pin or scan output that a net reaches through buffers and
# inverters alone, which repair may have put on a chain.
proc scan_load {net out_port} {
    set pending [list $net]
    for {set level 0} {$level < 8 && [llength $pending]} {incr level} {
        set next {}
        foreach net $pending {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $out_port} {
                    return [list port $bterm]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list pin $iterm]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set pending $next
    }
    return {}
}

set on_chain {}
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out_port "scan_out\[$chain\]"
    if {$port eq "NULL" || [$block findBTerm $out_port] eq "NULL"} {
        lappend chain_faults "chain $chain has no ports"
        continue
    }
    set clock [expr {$chain == 15 ? "ring_clk" : "core_clk"}]
    set net [$port getNet]
    set length 0
    set last ""
    set ended 0
    while {$length <= [dict size $flops]} {
        set load [scan_load $net $out_port]
        if {$load eq {}} {
            break
        }
        lassign $load kind object
        if {$kind eq "port"} {
            set ended 1
            break
        }
        set inst [$object getInst]
        if {[dict exists $on_chain [$inst getName]]} {
            lappend chain_faults "[$inst getName] is on chains [dict get $on_chain [$inst getName]] and $chain"
            break
        }
        dict set on_chain [$inst getName] $chain
        if {[clock_port [$inst findITerm CLK]] ne $clock} {
            lappend chain_faults "chain $chain holds [$inst getName] of another clock"
        }
        set net [[$inst findITerm QN] getNet]
        set last [$inst getName]
        incr length
    }
    if {!$ended} {
        lappend chain_faults "chain $chain does not reach $out_port (stopped after $length flip-flops)"
    }
    lappend lengths $length

    # the last stage may not take data from another clock
    if {$last ne ""} {
        set inst [dict get $flops $last]
        set driver [driver_of [[$inst findITerm D] getNet]]
        if {[lindex $driver 0] eq "pin"} {
            set source [[lindex $driver 1] getInst]
            if {[dict exists $flops [$source getName]] &&
                [clock_port [$source findITerm CLK]] ne $clock} {
                lappend chain_faults "chain $chain ends on synchroniser stage $last"
            }
        }
    }
}
set missing [expr {[dict size $flops] - [llength $plain] - [dict size $on_chain]}]
result [expr {![llength $chain_faults] && $missing == 0}] "16 scan chains hold every scan flip-flop" \
    "[llength $chain_faults] faults, $missing scan flip-flops off the chains: [lrange $chain_faults 0 3]"
set core_lengths [lrange $lengths 0 14]
result [expr {[llength $core_lengths] == 15 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] \
    "core chains balanced" "lengths $core_lengths"
puts "chain lengths: $lengths"

# utilisation over the L and density by region
set l_area [expr {$die_width * $die_height - ($die_width - [lindex $notch 0]) * ($die_height - [lindex $notch 1])}]
set regions [dict create NW [list 0 $a $quarter_width $die_height] SW [list 0 0 $quarter_width $a] \
    SE [list $quarter_width 0 $die_width $a]]
set cell_area 0.0
set macro_area 0.0
dict for {region box} $regions {
    set region_cells($region) 0.0
    set region_macros($region) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set region [expr {$x >= $quarter_width ? "SE" : ($y >= $a ? "NW" : "SW")}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        set region_macros($region) [expr {$region_macros($region) + $area}]
    } elseif {![string match FILL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        set region_cells($region) [expr {$region_cells($region) + $area}]
    }
}
set utilisation [expr {($cell_area + $macro_area) / $l_area}]
puts [format "L area %.0f um2, cells %.0f um2, macros %.0f um2, utilisation %.1f%%" \
    $l_area $cell_area $macro_area [expr {100 * $utilisation}]]
dict for {region box} $regions {
    lassign $box x0 y0 x1 y1
    set free [expr {($x1 - $x0) * ($y1 - $y0) - $region_macros($region)}]
    puts [format "region %s: cells %.0f um2 over %.0f um2 free of macros, density %.1f%%" \
        $region $region_cells($region) $free [expr {100 * $region_cells($region) / $free}]]
}

# Planned at 54% with hold buffers; global placement's repair may add a few
# points, and 60% is the most the outline was sized for.
result [expr {$utilisation <= 0.60}] "utilisation over the L at most 60%" [format "%.1f%%" [expr {100 * $utilisation}]]

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
