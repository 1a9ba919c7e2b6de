# Clock trim on the routed wires, at both corners. Sourced by the ECO
# (flow/eco.tcl) with SS and FF loaded and the routed wires' extraction read
# for each, before the hold buffers go in.
#
# The balance on global-route wires (flow/clock_balance.tcl) sizes the tree
# at SS alone, and the detailed route then moves the arrivals again. On
# release-6's routed wires the tree spread over 38.2 ps at SS and 47.1 ps at
# FF before the ECO (run clock-corners). The two corners differ because the
# accumulator's gated subtrees carry more of their delay in wire than the
# rest of the tree, and a wire's delay does not shrink at FF as a cell's
# does: they come 10 to 15 ps after the rest at FF and not at SS.
#
# The trim therefore reads every sink's arrival at both corners and picks
# for each corner the window of CLOCK_TRIM_WINDOW ps that holds the most
# sinks. Only the groups of sinks that lie outside a window are trimmed: a
# leaf buffer with the sinks it drives, or a register file's clock buffer
# with its own. The leaf buffer's size is tried in both directions, and a
# group that stays early at either corner gets up to two delay buffers in
# front of it, placed on the leaf and sized with it; the change that leaves
# the smallest distance outside the windows at either corner is kept. Slew
# at the sinks and at the leaves' inputs stays under what it was before.
# A trim that costs setup is undone (see ct_setup). Each changed cell is
# named in ::ct_changed for the ECO, which legalises it
# and routes its nets again. The arrivals after the trim are estimates: a
# sized cell keeps its nets' extraction, and a delay buffer's new net is a
# few microns long with no wire of its own yet. A net that a delay buffer
# joins loses its extraction in the timer, so its driver's reduced model
# and its wire delay to each load are read for each corner before the
# first change and set again after each one, the delay buffer's input
# taking the delay of the pin it stands in front of (without this, a
# trial on release-6's routed wires read the other loads of such a net
# 2.6 ps early at SS).

set ct_block [ord::get_db_block]
set ct_window $::env(CLOCK_TRIM_WINDOW)

proc ct_is_tree_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

proc ct_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc ct_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The late arrival at each corner. With both corners loaded a clock pin has
# one late path for each corner; the slow one is the larger. Reading the
# pin's arrival first brings the timing up to date after a change; the
# paths alone are read as they stand.
proc ct_arrivals {pin} {
    get_property $pin arrival_max_rise
    set vertex [lindex [$pin vertices] 0]
    set iterator [$vertex path_iterator rise max]
    set arrivals {}
    while {[$iterator has_next]} {
        lappend arrivals [expr {[[$iterator next] arrival] * 1e12}]
    }
    $iterator finish
    if {[llength $arrivals] != 2} {
        error "clock_trim: [get_full_name $pin] has [llength $arrivals] late paths, not one for each corner"
    }
    list [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals]
}

# Register clock pins by database name: flip-flops, and the register files'
# clock pins.
set ct_pins [dict create]
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        continue
    }
    dict set ct_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
}
foreach inst [$ct_block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [llength [get_property $pin clocks]]} {
            dict set ct_pins "[$inst getName]/[[$iterm getMTerm] getName]" $pin
        }
    }
}

# Groups: each tree buffer that drives register clock pins and nothing else
# but fillers of the net, with those pins.
set ct_groups {}
foreach inst [$ct_block getInsts] {
    if {![ct_is_tree_buffer $inst]} {
        continue
    }
    set net [ct_output_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks {}
    set pure 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $ct_pins $name]} {
            lappend sinks [dict get $ct_pins $name]
        } else {
            set pure 0
        }
    }
    if {!$pure || ![llength $sinks]} {
        continue
    }
    set clocks [lsort -unique [lmap pin $sinks {get_name [lindex [get_property $pin clocks] 0]}]]
    if {[llength $clocks] != 1} {
        continue
    }
    lappend ct_groups [list [lindex $clocks 0] $inst $sinks]
}

# The ranges of a group's arrivals: SS low, SS high, FF low, FF high.
proc ct_range {sinks} {
    set slow {}
    set fast {}
    foreach pin $sinks {
        lassign [ct_arrivals $pin] s f
        lappend slow $s
        lappend fast $f
    }
    list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
        [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]
}

# How far a group lies outside the windows, at the worse corner; and
# whether it lies early.
proc ct_cost {range} {
    lassign $range sl sh fl fh
    lassign $::ct_windows ws wf
    expr {max(0.0, $ws - $sl, $sh - ($ws + $::ct_window), $wf - $fl, $fh - ($wf + $::ct_window))}
}
proc ct_early {range} {
    lassign $range sl sh fl fh
    lassign $::ct_windows ws wf
    expr {max($ws - $sl, $wf - $fl) > max($sh - ($ws + $::ct_window), $fh - ($wf + $::ct_window))}
}

proc ct_slew {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]
}

# The window of the given width that holds the most of a sorted list, and
# of those the latest.
proc ct_best_window {values width} {
    set best_count -1
    set best_low 0
    set count [llength $values]
    set top 0
    for {set bottom 0} {$bottom < $count} {incr bottom} {
        set low [lindex $values $bottom]
        while {$top < $count && [lindex $values $top] <= $low + $width} {
            incr top
        }
        if {$top - $bottom >= $best_count} {
            set best_count [expr {$top - $bottom}]
            set best_low $low
        }
    }
    list $best_low $best_count
}

proc ct_spread {clock} {
    set slow {}
    set fast {}
    foreach pin [dict values $::ct_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq $clock} {
            lassign [ct_arrivals $pin] s f
            lappend slow $s
            lappend fast $f
        }
    }
    list [lsort -real $slow] [lsort -real $fast]
}

set ::ct_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

# Sizes for one cell: up to four on either side of its own, keeping the
# one with the lowest cost, within the slew limits.
proc ct_size {cell sinks watched} {
    set db [ord::get_db]
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUFx[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
        return 0
    }
    set best [list [ct_cost [ct_range $sinks]] $master]
    set at [lsearch -exact $::ct_sizes $size]
    if {$at < 0} {
        return 0
    }
    foreach choice [lrange $::ct_sizes [expr {max(0, $at - 4)}] [expr {$at + 4}]] {
        set candidate $choice$flavour
        set found [$db findMaster $candidate]
        if {$candidate eq $master || $found eq "NULL"} {
            continue
        }
        $cell swapMaster $found
        ct_apply_model [[$cell findITerm A] getNet]
        set trial [ct_cost [ct_range $sinks]]
        if {$trial < [lindex $best 0] - 0.2 && [ct_slew $sinks] <= $::ct_sink_slew
            && [ct_slew $watched] <= $::ct_input_slew} {
            set best [list $trial $candidate]
        }
    }
    $cell swapMaster [$db findMaster [lindex $best 1]]
    ct_apply_model [[$cell findITerm A] getNet]
    expr {[lindex $best 1] ne $master}
}

# The extraction of a net that delay buffers join, kept by its driver pin:
# for each corner the reduced model and the wire delay to each load, and
# for a delay buffer's input the load it stands in front of.
set ::ct_models [dict create]
set ::ct_stands [dict create]
proc ct_net_driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    error "clock_trim: net [$net getName] has no driver"
}
proc ct_keep_model {net} {
    set driver [ct_net_driver_pin $net]
    set key [get_full_name $driver]
    if {[dict exists $::ct_models $key]} {
        return
    }
    set model [dict create]
    foreach corner {SS FF} {
        sta::set_cmd_scene [sta::find_scene $corner]
        set pi [sta::find_pi_elmore $driver rise max]
        if {[llength $pi] != 3} {
            error "clock_trim: no reduced model at $key for $corner"
        }
        dict set model $corner pi $pi
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set elmore [sta::find_elmore $driver [get_pins $name] rise max]
            if {$elmore eq ""} {
                error "clock_trim: no wire delay from $key to $name for $corner"
            }
            dict set model $corner load $name $elmore
        }
    }
    dict set ::ct_models $key $model
}
proc ct_apply_model {net} {
    set driver [ct_net_driver_pin $net]
    set key [get_full_name $driver]
    if {![dict exists $::ct_models $key]} {
        return
    }
    set model [dict get $::ct_models $key]
    foreach corner {SS FF} {
        sta::set_cmd_scene [sta::find_scene $corner]
        lassign [dict get $model $corner pi] c2 rpi c1
        foreach rf {rise fall} {
            sta::set_pi_model_cmd $driver $rf all $c2 $rpi $c1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set source $name
            while {[dict exists $::ct_stands $source]} {
                set source [dict get $::ct_stands $source]
            }
            if {![dict exists $model $corner load $source]} {
                error "clock_trim: no wire delay kept for $name on [$net getName]"
            }
            foreach rf {rise fall} {
                sta::set_elmore_cmd $driver [get_pins $name] $rf all [dict get $model $corner load $source]
            }
        }
    }
    sta::set_cmd_scene [sta::find_scene SS]
}

proc ct_add_delay {cell} {
    set block [ord::get_db_block]
    set pin [$cell findITerm A]
    set net [$pin getNet]
    regexp {_ASAP7_75t_[A-Z]+$} [[$cell getMaster] getName] flavour
    set index 0
    while {[$block findInst clkbuf_trim_$index] ne "NULL" || [$block findNet clknet_trim_$index] ne "NULL"} {
        incr index
    }
    ct_keep_model $net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2$flavour] clkbuf_trim_$index]
    set out [odb::dbNet_create $block clknet_trim_$index]
    $out setSigType CLOCK
    set location [$cell getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $pin connect $out
    dict set ::ct_stands clkbuf_trim_$index/A "[$cell getName]/A"
    ct_apply_model $net
    return $buffer
}
proc ct_remove_delay {buffer} {
    set out [[$buffer findITerm Y] getNet]
    set net [[$buffer findITerm A] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] ne $buffer} {
            set pin $iterm
        }
    }
    $pin disconnect
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    $pin connect $net
    dict unset ::ct_stands "[$buffer getName]/A"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
    ct_apply_model $net
}

# the slew limits: the largest at any sink and at any leaf's input before
set ::ct_sink_slew 0
set ::ct_input_slew 0
foreach group $ct_groups {
    lassign $group clock leaf sinks
    set ::ct_sink_slew [expr {max($::ct_sink_slew, [ct_slew $sinks])}]
    set ::ct_input_slew [expr {max($::ct_input_slew, [ct_slew [get_pins [$leaf getName]/A]])}]
}

# The worst setup slack at SS of the paths that the group's registers
# launch. A group that comes later gives these paths less time (and the
# paths it captures more); a trim that takes them under
# CLOCK_TRIM_SETUP_FLOOR ps, where they were above it, is undone.
proc ct_setup {sinks} {
    set worst 1e30
    foreach path [find_timing_paths -from $sinks -path_delay max -corner SS -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
set ct_floor $::env(CLOCK_TRIM_SETUP_FLOOR)
set ct_undone 0

set ::ct_changed [dict create]
set ct_delays 0
foreach clock [lsort -unique [lmap group $ct_groups {lindex $group 0}]] {
    lassign [ct_spread $clock] slow fast
    lassign [ct_best_window $slow $ct_window] ws cs
    lassign [ct_best_window $fast $ct_window] wf cf
    set ::ct_windows [list $ws $wf]
    puts [format "clock trim: %s, %d sinks, SS %.1f to %.1f ps (%.1f ps), FF %.1f to %.1f ps (%.1f ps)" $clock \
        [llength $slow] [lindex $slow 0] [lindex $slow end] [expr {[lindex $slow end] - [lindex $slow 0]}] \
        [lindex $fast 0] [lindex $fast end] [expr {[lindex $fast end] - [lindex $fast 0]}]]
    puts [format "clock trim: %s windows SS %.1f to %.1f ps (%d sinks), FF %.1f to %.1f ps (%d sinks)" $clock \
        $ws [expr {$ws + $ct_window}] $cs $wf [expr {$wf + $ct_window}] $cf]
    foreach group $ct_groups {
        lassign $group group_clock leaf sinks
        if {$group_clock ne $clock} {
            continue
        }
        set before [ct_range $sinks]
        if {[ct_cost $before] <= 0.0} {
            continue
        }
        set watched [get_pins [$leaf getName]/A]
        set master [[$leaf getMaster] getName]
        set setup_before [ct_setup $sinks]
        if {[ct_size $leaf $sinks $watched]} {
            dict set ::ct_changed [$leaf getName] 1
        }
        set added {}
        while {[llength $added] < 2 && [ct_cost [ct_range $sinks]] > 0.0 && [ct_early [ct_range $sinks]]} {
            set cost [ct_cost [ct_range $sinks]]
            set outer [expr {[llength $added] ? [lindex $added end] : $leaf}]
            set buffer [ct_add_delay $outer]
            set knobs [concat [list $buffer] [lreverse $added] [list $leaf]]
            foreach knob $knobs {
                ct_size $knob $sinks [get_pins [$knob getName]/A]
            }
            if {[ct_cost [ct_range $sinks]] < $cost - 0.5} {
                lappend added $buffer
            } else {
                ct_remove_delay $buffer
                foreach knob [concat [lreverse $added] [list $leaf]] {
                    ct_size $knob $sinks [get_pins [$knob getName]/A]
                }
                break
            }
        }
        set setup_after [ct_setup $sinks]
        if {$setup_after < $ct_floor && $setup_after < $setup_before} {
            foreach buffer [lreverse $added] {
                ct_remove_delay $buffer
            }
            set added {}
            $leaf swapMaster [[ord::get_db] findMaster $master]
            ct_apply_model [[$leaf findITerm A] getNet]
            dict unset ::ct_changed [$leaf getName]
            incr ct_undone
            puts [format "clock trim: %s undone, setup at SS %.1f ps against %.1f before" \
                [$leaf getName] $setup_after $setup_before]
        }
        foreach buffer $added {
            dict set ::ct_changed [$buffer getName] 1
            incr ct_delays
        }
        if {[[$leaf getMaster] getName] ne $master} {
            dict set ::ct_changed [$leaf getName] 1
        }
        set after [ct_range $sinks]
        puts [format "clock trim: %s, %d sinks, SS %.1f..%.1f -> %.1f..%.1f, FF %.1f..%.1f -> %.1f..%.1f ps, %s -> %s, %d delay buffers" \
            [$leaf getName] [llength $sinks] {*}[lrange $before 0 1] {*}[lrange $after 0 1] {*}[lrange $before 2 3] \
            {*}[lrange $after 2 3] $master [[$leaf getMaster] getName] [llength $added]]
    }
    lassign [ct_spread $clock] slow fast
    puts [format "clock trim: %s after the trim, SS %.1f to %.1f ps (%.1f ps), FF %.1f to %.1f ps (%.1f ps)" $clock \
        [lindex $slow 0] [lindex $slow end] [expr {[lindex $slow end] - [lindex $slow 0]}] \
        [lindex $fast 0] [lindex $fast end] [expr {[lindex $fast end] - [lindex $fast 0]}]]
}
puts "clock trim: [dict size $::ct_changed] cells changed, $ct_delays delay buffers added, $ct_undone groups undone for setup"
