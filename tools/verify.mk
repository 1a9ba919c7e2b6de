# Simulation checks of our own: the four-state reset check in Poppy, and the
# scan shift through every chain of a netlist that laypnr writes from a
# database. The top Makefile includes this file.

LAYPNR ?= /usr/local/bin/laypnr

.PHONY: xcheck scan-sim

xcheck:
	tools/xcheck.sh

# Placed database by default. For the routed design, give SCAN_ODB (the
# final .odb), or NETLIST for a netlist written already.
SCAN_DIR := build/scan_sim
SCAN_ODB ?= build/flow/results/asap7/tcc/base/3_3_place_gp.odb
SCAN_CHAINS ?= build/flow/reports/asap7/tcc/base/scan_chains.txt
NETLIST ?= $(SCAN_DIR)/netlist.v

$(SCAN_DIR)/netlist.v: $(SCAN_ODB) tools/scan_netlist.tcl
	mkdir -p $(@D)
	rm -f $@
	ODB_FILE=$(SCAN_ODB) NETLIST=$@ $(LAYPNR) -exit tools/scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || \
		{ tail -5 $(SCAN_DIR)/netlist.log; exit 1; }
	@test -s $@

scan-sim: $(NETLIST)
	tb/run_scan.sh $(NETLIST) $(SCAN_CHAINS)
