# Netlist of a placed or routed database for the scan shift simulation, with
# the scan ports kept and the cells without logic left out.
# Usage: ODB_FILE=... NETLIST=... laypnr -exit tools/scan_netlist.tcl

read_db $::env(ODB_FILE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
