# Synthesis of the TCC at the slow corner.
# Usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 6}]

# SS libraries of every flavour, the register file last (from tools.mk)
foreach lib $::env(TCC_LIBS) {
    read_liberty $lib
}

# The platform's own bars, plus every register and latch without a scan twin
# (from tools.mk), so that each flip-flop can be swapped for an SDFH cell
# after the floorplan.
set_dont_use $::env(TCC_DONT_USE)

read_rtl -top tcc $rtl_files

# Keep every register under its RTL name and polarity for the equivalence and
# RTL checks, and keep the modules so that cells can be counted by unit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 10 > $out_dir/timing.txt
write_netlist -flat -paths $out_dir/tcc.v
write_register_record -flat $out_dir/registers.tsv

# cells by unit, the first level of each flat name, and the share of each flavour
set netlist [open $out_dir/tcc.v]
set units {}
set flavours {}
while {[gets $netlist line] >= 0} {
    if {![regexp {^  ([A-Za-z0-9_]+) (\\?[^ ]+)\s+\($} $line -> cell name]} {
        continue
    }
    set unit [lindex [split [string trimleft $name \\] .] 0]
    if {![string match u_* $unit] || [string first . $name] < 0} {
        set unit tcc
    }
    dict incr units $unit
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $cell -> flavour]} {
        dict incr flavours $flavour
    }
}
close $netlist
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-20s %8s" unit cells]
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-20s %8d" $unit [dict get $units $unit]]
}
set total 0
foreach count [dict values $flavours] {
    incr total $count
}
foreach flavour [lsort [dict keys $flavours]] {
    puts $report [format "flavour %-4s %8d %5.1f%%" $flavour [dict get $flavours $flavour] \
        [expr {100.0 * [dict get $flavours $flavour] / $total}]]
}
close $report
