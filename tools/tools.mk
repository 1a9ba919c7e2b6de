# Recipes that run synthesis (gatesyn), place and route (laypnr, under
# OpenROAD-flow-scripts) and equivalence (eqcheck). The top Makefile includes
# this file. A stage runs again when the checksum of its inputs changes: each
# stage has a .sha256 file that is rewritten only when its content differs.

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
# The thread count is fixed, so that runs repeat.
NUM_CORES := 6
export NUM_CORES FLOW_HOME

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
EQ_DIR := $(BUILD)/eqcheck
RESULTS := $(FLOW_DIR)/results/asap7/tcc/base
REPORTS := $(FLOW_DIR)/reports/asap7/tcc/base
LOGS := $(FLOW_DIR)/logs/asap7/tcc/base
PLACED := $(RESULTS)/3_3_place_gp

# RTL sources: design.json's list, else the package first and then every file
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || \
	echo rtl/tcc_pkg.sv $(filter-out rtl/tcc_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# SS libraries in every flavour, the register file last, since the first sets the units
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
export TCC_LIBS := $(foreach flavour,L SL R,\
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(flavour)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(flavour)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib) \
	$(LIB_DIR)/fakeregfile_128x64.lib

# Cells that neither synthesis nor repair may use: the platform's own list and
# every flip-flop or latch without a scan twin. The flow needs it on its
# command line, because the platform sets DONT_USE_CELLS after the design.
export TCC_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx*

FLOW_HOOKS := flow/config.mk $(filter-out flow/check_floorplan.tcl flow/picture.tcl flow/report_place.tcl,$(wildcard flow/*.tcl))
# The layout's constraints. The views' own constraints (tcc_views*.sdc) are
# read by the views alone, so a change to them redoes no layout stage.
VIEWS_CONSTRAINTS := $(wildcard constraints/tcc_views*.sdc)
CONSTRAINTS := $(filter-out $(VIEWS_CONSTRAINTS),$(wildcard constraints/*.sdc))

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TCC_DONT_USE)' \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/tcc.v \
	-o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place equivalence early check-floorplan FORCE

# content stamps: the inputs' contents and any settings named in STAMP_VALUES
%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_INPUTS) $(if $(STAMP_VALUES),&& echo 'values: $(STAMP_VALUES)'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

# synthesis
synth: $(SYNTH_DIR)/tcc.v $(SYNTH_DIR)/tcc.sdc

$(SYNTH_DIR)/inputs.sha256: STAMP_INPUTS = $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS)

$(SYNTH_DIR)/tcc.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $@
	gatesyn tools/synth.tcl $(SYNTH_DIR) constraints/tcc_flow.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || \
		{ tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@! grep 'SDC-00[0-9]' $(SYNTH_DIR)/synth.log || { echo "synth: the constraints were not read cleanly"; rm -f $@; exit 1; }
	@grep -E 'FLOW-04[0-2]|^cells|^area|^worst slack' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells_by_unit.txt
	@test -s $@

$(SYNTH_DIR)/tcc.sdc: $(SYNTH_DIR)/tcc.v
	echo "source $(CURDIR)/constraints/tcc_flow.sdc" > $@

# floorplan: outline, scan swap, macros, taps and grid
floorplan: $(RESULTS)/2_floorplan.def

$(FLOW_DIR)/floorplan.sha256: STAMP_INPUTS = $(SYNTH_DIR)/tcc.v $(SYNTH_DIR)/tcc.sdc $(FLOW_HOOKS) $(CONSTRAINTS)
$(FLOW_DIR)/floorplan.sha256: $(SYNTH_DIR)/tcc.v $(SYNTH_DIR)/tcc.sdc

$(RESULTS)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	rm -f $(RESULTS)/[12]_* $(LOGS)/[12]_* $(REPORTS)/[12]_*
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/tcc.v $(RESULTS)/1_2_yosys.v
	cp $(SYNTH_DIR)/tcc.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) $(CURDIR)/$(RESULTS)/2_floorplan.odb $(CURDIR)/$(RESULTS)/2_floorplan.sdc
	tools/flow_check.sh $(LOGS)/1_*.log $(LOGS)/2_*.log || { rm -f $@; exit 1; }

# global placement, scan stitched after the first pass, then the report and a picture
place: $(PLACED).def $(REPORTS)/place_summary.txt $(FLOW_DIR)/place.png

$(FLOW_DIR)/place.sha256: STAMP_INPUTS = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(FLOW_HOOKS) $(CONSTRAINTS)
$(FLOW_DIR)/place.sha256: $(RESULTS)/2_floorplan.odb

$(PLACED).odb: $(FLOW_DIR)/place.sha256
	rm -f $(RESULTS)/3_* $(LOGS)/3_* $(REPORTS)/3_*
	$(ORFS) $(CURDIR)/$(PLACED).odb
	tools/flow_check.sh $(LOGS)/3_*.log || { rm -f $@; exit 1; }

$(FLOW_DIR)/report.sha256: STAMP_INPUTS = $(PLACED).odb $(RESULTS)/2_floorplan.sdc flow/report_place.tcl
$(FLOW_DIR)/report.sha256: $(PLACED).odb

$(REPORTS)/place_summary.txt: $(FLOW_DIR)/report.sha256
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place > /dev/null
	tools/flow_check.sh $(LOGS)/report_place.log || { rm -f $@; exit 1; }
	@grep -q '^report_place: finished' $(LOGS)/report_place.log || { echo "report_place did not finish"; rm -f $@; exit 1; }
	@! test -s $(REPORTS)/place_unconstrained.txt || { echo "place: unconstrained endpoints"; head $(REPORTS)/place_unconstrained.txt; rm -f $@; exit 1; }
	@cat $@

$(FLOW_DIR)/place.png: $(PLACED).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED).def PICTURE_PNG=$@ \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail $(FLOW_DIR)/picture.log; exit 1; }
	@test -s $@

# DEF beside each database, for openroad and signoff
%.def: %.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }

# floorplan and scan targets on the placed design
check-floorplan: $(PLACED).def
	CHECK_DEF=$(PLACED).def CHECK_CONFIG=flow/config.mk $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl \
		> $(FLOW_DIR)/check_floorplan.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|check_floorplan|L area|region|chain|a =)' $(FLOW_DIR)/check_floorplan.log; \
		grep -q '^check_floorplan: all passed' $(FLOW_DIR)/check_floorplan.log && test $$status -eq 0

# The placed netlist against the RTL, with scan_en held at 0 and the scan
# outputs taken off both sides. eqcheck refuses paths through links, so it
# runs in the real build folder with its inputs one folder below.
EQ_REAL = $(realpath $(BUILD))/eqcheck

equivalence: $(EQ_DIR)/passed

$(EQ_DIR)/inputs.sha256: STAMP_INPUTS = $(PLACED).odb $(RTL_FILES) tools/eq_netlist.tcl tools/tools.mk
$(EQ_DIR)/inputs.sha256: $(PLACED).odb

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha256
	rm -rf $(EQ_REAL)/in $@
	mkdir -p $(EQ_REAL)/in
	gatesyn ref --top tcc $(addprefix --lib ,$(TCC_LIBS)) --remove-port scan_out \
		-o $(EQ_REAL)/in/ref.v --findings $(EQ_REAL)/in/ref.findings $(RTL_FILES) > $(EQ_REAL)/ref.log 2>&1 || \
		{ tail $(EQ_REAL)/ref.log; exit 1; }
	ODB_FILE=$(PLACED).odb EQ_NETLIST=$(EQ_REAL)/in/net.v $(LAYPNR) -exit tools/eq_netlist.tcl > $(EQ_REAL)/netlist.log 2>&1 || \
		{ tail $(EQ_REAL)/netlist.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQ_REAL)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'tcc'"; \
	  echo "verilog_design2_top: 'tcc'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(TCC_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'ring_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 2400"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_REAL)/job.yaml
	cd $(EQ_REAL) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep 'Verdict' $(EQ_REAL)/eqcheck.out; test $$status -eq 0
	touch $@

comma := ,

# constraints and taps of the placed design against the sign-off limits
early: $(PLACED).def
	signoff run signoff/tcc.toml --early $(PLACED).def

include tools/route.mk
