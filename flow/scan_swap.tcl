# Scan insertion, first half: every plain flip-flop becomes the scan flip-flop
# of the same drive and flavour (DFFHQNxN to SDFHxN), with its SE pin on
# scan_en. The reset synchronisers keep their own cells. The SI pins are joined
# by scan_stitch.tcl after the first global placement.
#
# odb can't swap masters with different pins, so each flip-flop is destroyed
# and made again under its own name, which keeps the registers' names for the
# equivalence check.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    if {[string match u_core_rst_sync* $name] || [string match u_ring_rst_sync* $name]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flip-flops"
