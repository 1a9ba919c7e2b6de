# ORFS design configuration of the TCC. Paths count from the repository root,
# found from this file's own place.
TCC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = tcc
export DESIGN_NICKNAME = tcc

# synthesis is run apart, and the flow starts from its netlist
export SYNTH_NETLIST_FILES ?= $(TCC_ROOT)/build/synth/tcc.v
export SDC_FILE = $(TCC_ROOT)/constraints/tcc_flow.sdc

# libraries: SS, with the low-Vt flavour first for taps, ties and fill
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Repair times setup at SS and hold at SS and FF. The register file has a
# typical view only, so both corners read it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(TCC_ROOT)/flow/parasitics.tcl

# floorplan: a box 3a by 2a with a = 81.6 um, less the north-east quarter
export DIE_AREA = 0 0 244.8 163.2
export CORE_AREA = 1.08 1.08 243.72 162.12
export POST_FLOORPLAN_TCL = $(TCC_ROOT)/flow/floorplan.tcl
export PRE_MACRO_PLACE_TCL = $(TCC_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TCC_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(TCC_ROOT)/flow/taps.tcl
export PDN_TCL = $(TCC_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(TCC_ROOT)/flow/pdn_check.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TCC_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TCC_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(TCC_ROOT)/flow/legalize.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export PRE_CTS_TCL = $(TCC_ROOT)/flow/cts_detach.tcl
export POST_CTS_TCL = $(TCC_ROOT)/flow/cts_repair.tcl
# Left unbounded the tree trades skew for slack. 30 ps is what sign-off
# allows between the registers on a port path. The clock nets keep the
# default spacing, because the doubled spacing of the gated subtrees' roots
# took a third of the tracks where global routing overflowed.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
# The flow drops SDC_FILE after the floorplan, and the tree's hook reads the
# constraints again under a name of our own.
export TCC_SDC = $(SDC_FILE)
# Hold is repaired before detailed routing with the FF corner loaded, above
# the ECO's 12 ps, so that the routed ECO has few endpoints left. With 5 ps
# here, 2,091 endpoints came out of the detailed route under 12 ps (run
# route-5).
export HOLD_SLACK_MARGIN = 15

# routing: signals on M2 to M7, M8 and M9 carry supply only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TCC_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TCC_ROOT)/flow/global_route_post.tcl
# The global-route hook sizes every clock-gate subtree and register-file
# clock buffer whose sinks lie more than this many ps off the median arrival
# of their clock (flow/clock_balance.tcl).
export CLOCK_BALANCE_TOLERANCE = 5
# After the balance, the flow's global route left one overflowing edge after
# the platform's 30 rip-up rounds (run clock-balance); it gets up to 100.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 25 -verbose

# final report
export POST_FINAL_REPORT_TCL = $(TCC_ROOT)/flow/report_final.tcl

export SKIP_REPORT_METRICS = 1
