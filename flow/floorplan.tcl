# The L outline: the north-east quarter of the die is kept free for the link
# deserializer, with no rows, cells, wires or straps in it.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
puts "Notch from ($notch_x, $notch_y) to ($die_width, $die_height)"

# rows end at the notch
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_y * $dbu || [$box xMax] <= $notch_x * $dbu} {
        continue
    }
    set site [$row getSite]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {int(($notch_x * $dbu - [lindex $origin 0]) / $spacing)}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
    }
}

# no cells
create_blockage -region [list $notch_x $notch_y $die_width $die_height]

# no wires on any layer
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        create_obstruction -region [list $notch_x $notch_y $die_width $die_height] -layer [$layer getName]
    }
}

# The wires between the west column and the SE quarter turn just south-west
# of the notch's corner, and there global routing came out a track over on
# several layers once hold was repaired to 15 ps before routing. Cells keep
# to half density in the 10 um square there, which ends 1 um short of the
# notch so that the rows' end caps stay outside it (runs release-1 and
# route-corner).
create_blockage -region [list [expr {$notch_x - 11}] [expr {$notch_y - 11}] \
    [expr {$notch_x - 1}] [expr {$notch_y - 1}]] -max_density 50

# trial placements of the planned regions
if {[info exists ::env(TCC_PLAN_REGIONS)] && $::env(TCC_PLAN_REGIONS) ne ""} {
    source [file dirname [info script]]/plan_regions.tcl
}
