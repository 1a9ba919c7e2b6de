# Macro placement. The ten register files are found by their master. Bank pair
# i is u_bank_a<i> and u_bank_b<i>: slices 0 and 3 sit at the north edge of the
# NW quarter, slices 1 and 2 at the south edge of the SW quarter, so that the
# four slices form a ring around the hub. The record and accumulator stores
# are a pair at the south edge of the SE quarter's west end. In each pair the
# first macro is mirrored so that both pin edges face the channel between them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set a [expr {$die_height / 2}]
set quarter_width [expr {1.5 * $a}]

set edge_clearance 5.0
set channel 12.0
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

set core [$block getCoreArea]
set site_width [expr {double([[lindex [$block getRows] 0] getSpacing]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend macros $inst
    }
}
if {[llength $macros] != 10} {
    error "expected ten fakeregfile_128x64 instances, found [llength $macros]"
}
set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# pair centres and bottom edges
set north_y [expr {$die_height - $edge_clearance - $macro_height}]
set south_y $edge_clearance
set west_x [expr {$quarter_width / 4}]
set east_x [expr {3 * $quarter_width / 4}]
set pair_width [expr {2 * $macro_width + $channel}]
set stores_x [expr {$quarter_width + $edge_clearance + $pair_width / 2}]
set pair_place [dict create \
    bank0 [list $west_x $north_y] bank3 [list $east_x $north_y] \
    bank1 [list $west_x $south_y] bank2 [list $east_x $south_y] \
    stores [list $stores_x $south_y]]

foreach inst $macros {
    set name [$inst getName]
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
        error "no place for macro $name"
    }
    lassign [dict get $pair_place $pair] centre bottom
    if {$first} {
        set x [expr {$centre - $pair_width / 2}]
        set orient MY
    } else {
        set x [expr {$centre + $pair_width / 2 - $macro_width}]
        set orient R0
    }

    # on the site grid, rounded away from the die edge
    set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
    if {$bottom > $die_height / 2} {
        set y [expr {$core_y + floor(($bottom - $core_y) / $row_height) * $row_height}]
    } else {
        set y [expr {$core_y + ceil(($bottom - $core_y) / $row_height) * $row_height}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set_macro_halo -macro_name $name -halo [list $halo $halo]

    # Global placement ignores halos, so a hard blockage covers the macro and its halo.
    set box [$inst getBBox]
    create_blockage -region [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
        [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
    puts [format "Macro %s at (%.3f, %.3f) %s" $name $x $y $orient]
}
