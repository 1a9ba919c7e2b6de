# Netlist of a placed database for the equivalence check: no taps, and no
# scan outputs, which the RTL ties low and the flow rewires.
# Usage: ODB_FILE=... EQ_NETLIST=... laypnr -exit tools/eq_netlist.tcl

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQ_NETLIST)
