# Regions of the planned floorplan, for trial placements only: with
# TCC_PLAN_REGIONS set to "plan", the cluster table is held at the hub and the
# sharing units in the SE quarter; with "share", only the sharing units. The
# design's own flow sets neither (see runs/2026-12-23-place-regions.rst).

set ::plan_block [ord::get_db_block]
set ::plan_dbu [$::plan_block getDbUnitsPerMicron]
set a [expr {double([[$::plan_block getDieArea] xMax]) / $::plan_dbu / 3}]

proc hold_in_region {name x0 y0 x1 y1 patterns} {
    set region [odb::dbRegion_create $::plan_block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $::plan_dbu)}}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$::plan_block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts [format "region %s: %d cells in (%.1f, %.1f) to (%.1f, %.1f)" $name $count $x0 $y0 $x1 $y1]
}

switch $::env(TCC_PLAN_REGIONS) {
    plan {
        hold_in_region table [expr {0.7 * $a}] [expr {0.45 * $a}] [expr {1.5 * $a}] [expr {1.55 * $a}] {u_accum.g_entry*}
        hold_in_region share [expr {1.75 * $a}] [expr {0.05 * $a}] [expr {2.95 * $a}] [expr {0.95 * $a}] {u_share0.* u_share1.*}
    }
    share {
        hold_in_region share [expr {1.75 * $a}] [expr {0.05 * $a}] [expr {2.95 * $a}] [expr {0.95 * $a}] {u_share0.* u_share1.*}
    }
    default {
        error "TCC_PLAN_REGIONS is $::env(TCC_PLAN_REGIONS), not plan or share"
    }
}
