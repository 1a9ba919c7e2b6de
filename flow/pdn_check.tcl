# The grid must reach every supply pin: each supply net is one connected
# network, and every cell and macro has both supply pins on it.

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "supply net $net is not connected"
    }
}

set open {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    error "[llength $open] supply pins are not connected, such as [lrange $open 0 4]"
}
