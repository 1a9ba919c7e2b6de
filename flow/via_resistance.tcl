# Via resistance for OpenRCX. The extraction takes each cut's resistance
# from the technology, and the technology LEF gives none, so every via
# was extracted at 0 ohm. The platform's wire values give each cut layer a
# resistance in kohm; this sets the same values, in ohm, on the technology
# before extraction. On release-2's routed layout the missing vias put the
# flow's hold slack at FF 11.9 ps above sign-off's and its clock skew at SS
# 8.6 ps under the skew on the same layout with them (run release-2).
# Sourced after the technology LEF is read; fails if the platform's file
# gives no via.

set tcc_via_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set tcc_via_count 0
set tcc_via_channel [open $tcc_via_file]
foreach tcc_via_line [split [read $tcc_via_channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $tcc_via_line -> tcc_via_layer tcc_via_kohm]} {
        set tcc_via_tech_layer [[ord::get_db_tech] findLayer $tcc_via_layer]
        if {$tcc_via_tech_layer eq "NULL"} {
            error "via_resistance: no layer $tcc_via_layer in the technology"
        }
        $tcc_via_tech_layer setResistance [expr {$tcc_via_kohm * 1000.0}]
        incr tcc_via_count
    }
}
close $tcc_via_channel
if {$tcc_via_count == 0} {
    error "via_resistance: no via resistance in $tcc_via_file"
}
puts "via_resistance: $tcc_via_count cut layers set"
