# Recipes from the placed design to the routed layout and its GDS (laypnr
# under ORFS), the clock check, the hand-off views and the sign-off runs that
# judge a layout. tools.mk includes this file at its end.

CTS_HOOKS := flow/cts_detach.tcl flow/cts_repair.tcl
ROUTE_SCRIPTS := $(CTS_HOOKS) flow/global_route.tcl flow/global_route_post.tcl flow/clock_balance.tcl flow/detail_route.tcl flow/eco_select.tcl flow/eco.tcl flow/routed_db.tcl flow/report_final.tcl \
	flow/clock_report.tcl flow/views.tcl flow/final_timing.tcl flow/via_resistance.tcl

# No stage up to placement reads these, so they stay out of its stamps.
FLOW_HOOKS := $(filter-out $(ROUTE_SCRIPTS),$(FLOW_HOOKS))

# Each call names the stage before it as old, so that ORFS never goes back
# past the stage it was asked for.
ROUTE_ORFS := $(ORFS) -o $(CURDIR)/$(PLACED).odb
FINAL := $(RESULTS)/6_final

# the final layout's wires as OpenROAD extracts them, and the slack read on them
FINAL_RCX := $(RESULTS)/6_final_rcx.spef
TIMING_DIR := $(REPORTS)/final_timing
TIMING_LIBS_SS := $(TCC_LIBS)
TIMING_LIBS_FF := $(subst _SS_,_FF_,$(TCC_LIBS))

.PHONY: cts global-route detailed-route eco final route check-clocks views check-views check-abstract signoff-timing final-timing

# clock tree, with the resizing and detailed placement before it
cts: $(RESULTS)/4_cts.odb

$(FLOW_DIR)/cts.sha256: STAMP_INPUTS = $(PLACED).odb $(RESULTS)/2_floorplan.sdc flow/config.mk flow/parasitics.tcl $(CTS_HOOKS) $(CONSTRAINTS)
$(FLOW_DIR)/cts.sha256: $(PLACED).odb

$(RESULTS)/4_cts.odb: $(FLOW_DIR)/cts.sha256
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.* $(RESULTS)/[456]_* \
		$(LOGS)/3_4_* $(LOGS)/3_5_* $(LOGS)/[456]_* $(REPORTS)/[456]_*
	$(ROUTE_ORFS) $(CURDIR)/$@ $(CURDIR)/$(RESULTS)/4_cts.sdc
	tools/flow_check.sh $(LOGS)/3_4_*.log $(LOGS)/3_5_*.log $(LOGS)/4_*.log || { rm -f $@; exit 1; }

# global route with its repairs, failed on any overflow beyond the tracks
# that the layer adjustments hold back
global-route: $(RESULTS)/5_1_grt.odb

$(FLOW_DIR)/grt.sha256: STAMP_INPUTS = $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/config.mk flow/parasitics.tcl flow/global_route.tcl flow/global_route_post.tcl flow/clock_balance.tcl
$(FLOW_DIR)/grt.sha256: $(RESULTS)/4_cts.odb

$(RESULTS)/5_1_grt.odb: $(FLOW_DIR)/grt.sha256
	rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(LOGS)/5_* $(LOGS)/6_* $(REPORTS)/5_* $(REPORTS)/6_*
	$(ROUTE_ORFS) -o $(CURDIR)/$(RESULTS)/4_cts.odb $(CURDIR)/$@
	tools/flow_check.sh $(LOGS)/5_1_*.log || { rm -f $@; exit 1; }
	@awk -f tools/grt_overflow.awk $(LOGS)/5_1_grt.log > $(REPORTS)/grt_overflow.txt; status=$$?; \
		cat $(REPORTS)/grt_overflow.txt; test $$status -eq 0 || { echo "global route: overflow"; rm -f $@; exit 1; }

# Detailed route in OpenROAD, then fillers in the flow. laypnr's router left
# shorts against the register files' supply pins, which extraction refuses,
# so OpenROAD's router stands in for this step.
detailed-route: $(RESULTS)/5_route.odb

$(FLOW_DIR)/droute.sha256: STAMP_INPUTS = $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc flow/detail_route.tcl
$(FLOW_DIR)/droute.sha256: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_2_route.def: $(FLOW_DIR)/droute.sha256 $(RESULTS)/5_1_grt.def
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_* \
		$(LOGS)/5_2_* $(LOGS)/5_3_* $(LOGS)/6_* $(REPORTS)/5_route_drc* $(REPORTS)/6_*
	ROUTE_DEF=$(RESULTS)/5_1_grt.def ROUTE_GUIDES=$(RESULTS)/route.guide ROUTE_OUT=$@.new \
	ROUTE_DB=$(RESULTS)/5_2_route_drt.odb ROUTE_REPORT=$(REPORTS)/5_route_drc.rpt \
		$(OPENROAD) -no_splash -exit flow/detail_route.tcl > $(LOGS)/5_2_route.log 2>&1 || { tail $(LOGS)/5_2_route.log; exit 1; }
	tools/flow_check.sh $(LOGS)/5_2_route.log
	@grep -q '^detail_route: finished' $(LOGS)/5_2_route.log || { echo "detailed route did not finish"; exit 1; }
	mv $@.new $@

$(FLOW_DIR)/fill.sha256: STAMP_INPUTS = $(RESULTS)/5_2_eco.def flow/config.mk flow/parasitics.tcl flow/routed_db.tcl
$(FLOW_DIR)/fill.sha256: $(RESULTS)/5_2_eco.def

$(RESULTS)/5_route.odb: $(FLOW_DIR)/fill.sha256
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_* $(LOGS)/5_3_* $(LOGS)/6_*
	ROUTED_DEF=$(RESULTS)/5_2_eco.def ROUTED_ODB=$(RESULTS)/5_2_route.odb \
		$(LAYPNR) -exit flow/routed_db.tcl > $(LOGS)/5_2_route_db.log 2>&1 || { tail $(LOGS)/5_2_route_db.log; exit 1; }
	$(ROUTE_ORFS) -o $(CURDIR)/$(RESULTS)/5_1_grt.odb -o $(CURDIR)/$(RESULTS)/5_2_route.odb \
		$(CURDIR)/$@ $(CURDIR)/$(RESULTS)/5_route.sdc
	tools/flow_check.sh $(LOGS)/5_2_route_db.log $(LOGS)/5_3_*.log || { rm -f $@; exit 1; }
	@echo "detailed route: $$(grep -c '^violation type' $(REPORTS)/5_route_drc.rpt) markers left for the ECO, listed in $(REPORTS)/5_route_drc.rpt;" \
		"after the ECO: $$(cat $(REPORTS)/5_2_eco_drc.rpt 2>/dev/null | grep -c '^violation type')"

# Hold ECO on the routed design (flow/eco_select.tcl and flow/eco.tcl, in
# OpenROAD, whose router laid the wires). The selection extracts the wires
# and lists the endpoints under the margin of hold at FF; the ECO puts a
# buffer in front of each and routes only the nets it cut, keeping every
# other wire. Markers that the detailed route left are mended in the same
# route: the nets at each lose their wires. laypnr's own routed-timing repair left router markers (run
# route-1).
eco: $(RESULTS)/5_2_eco.def

# With the via resistance in its extraction, the ECO reads slack as
# sign-off does (run release-2: setup at SS +20.9 ps on both), and a
# block's hold reads a few ps worse in the chip's flat timing than alone,
# so the ECO takes every endpoint under 8 ps. At 12 ps it took 150
# endpoints of release-2's routed design, cut the wires of 4,593 nets near
# the new buffers, and its route held at about 1,950 violations from its
# tenth iteration (trial eco-12, stopped).
ECO_HOLD_MARGIN := 8

ECO_ENV = ECO_ODB=$(RESULTS)/5_2_route_drt.odb ECO_LIBS_SS='$(TCC_LIBS)' ECO_LIBS_FF='$(subst _SS_,_FF_,$(TCC_LIBS))' \
	ECO_SDC=constraints/tcc_flow.sdc ECO_SPEF=$(RESULTS)/5_2_eco_select.spef \
	ECO_ENDPOINTS=$(REPORTS)/5_2_eco_endpoints.txt ECO_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUTE_MARKERS=$(REPORTS)/5_route_drc.rpt

$(FLOW_DIR)/eco.sha256: STAMP_INPUTS = $(RESULTS)/5_2_route.def $(REPORTS)/5_route_drc.rpt flow/config.mk flow/eco_select.tcl flow/eco.tcl flow/via_resistance.tcl $(CONSTRAINTS)
# private: a stage before the ECO does not take the setting into its stamp
$(FLOW_DIR)/eco.sha256: private STAMP_VALUES = margin $(ECO_HOLD_MARGIN)
$(FLOW_DIR)/eco.sha256: $(RESULTS)/5_2_route.def

$(RESULTS)/5_2_eco.def: $(FLOW_DIR)/eco.sha256
	rm -f $(RESULTS)/5_2_eco* $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_* \
		$(LOGS)/5_2_eco* $(LOGS)/5_2_route_db.log $(LOGS)/5_3_* $(LOGS)/6_* $(REPORTS)/5_2_eco* $(REPORTS)/6_*
	$(ECO_ENV) $(OPENROAD) -no_splash -exit flow/eco_select.tcl > $(LOGS)/5_2_eco_select.log 2>&1 || { tail $(LOGS)/5_2_eco_select.log; exit 1; }
	tools/flow_check.sh $(LOGS)/5_2_eco_select.log
	@grep -q '^eco_select: finished' $(LOGS)/5_2_eco_select.log || { echo "eco selection did not finish"; exit 1; }
	@grep '^eco_select:' $(LOGS)/5_2_eco_select.log
	$(ECO_ENV) ECO_DEF=$(RESULTS)/5_2_route.def ECO_OUT=$(RESULTS)/5_2_eco.new.def \
	ECO_REPORT=$(REPORTS)/5_2_eco.txt ECO_MARKERS=$(REPORTS)/5_2_eco_drc.rpt \
		$(OPENROAD) -no_splash -exit flow/eco.tcl > $(LOGS)/5_2_eco.log 2>&1 || { tail $(LOGS)/5_2_eco.log; exit 1; }
	@# A pin without an access point stops the router, and the ECO routes
	@# again once that net has lost its wire too; the report names the nets.
	@! grep -q 'DRT-1231' $(LOGS)/5_2_eco.log || grep -q '^route stopped on pins' $(REPORTS)/5_2_eco.txt
	grep -v '^\[ERROR DRT-1231\]' $(LOGS)/5_2_eco.log > $(LOGS)/5_2_eco_checked.log
	tools/flow_check.sh $(LOGS)/5_2_eco_checked.log
	@grep -q '^eco: finished' $(LOGS)/5_2_eco.log || { echo "eco did not finish"; exit 1; }
	@# Markers against the notch's obstruction alone are listed and left
	@# (flow/eco.tcl); any other fails the stage.
	@grep "^left against the notch" $(REPORTS)/5_2_eco.txt || true
	@grep -E "^markers left after the ECO: ([0-9]+), of which against the notch's obstruction alone: \1$$" $(REPORTS)/5_2_eco.txt || \
		{ echo "eco: router markers left, listed in $(REPORTS)/5_2_eco_drc.rpt"; exit 1; }
	@grep -v ' ps, [0-9] buffer' $(REPORTS)/5_2_eco.txt
	mv $(RESULTS)/5_2_eco.new.def $@

# final report with extraction and drop analysis, DEF, netlist and GDS
final: $(FINAL).def $(FINAL).gds

FINAL_SOURCE := $(RESULTS)/5_route.odb

$(FLOW_DIR)/final.sha256: STAMP_INPUTS = $(FINAL_SOURCE) $(RESULTS)/5_route.sdc flow/config.mk flow/parasitics.tcl flow/report_final.tcl
$(FLOW_DIR)/final.sha256: $(FINAL_SOURCE)

$(FINAL).def: $(FLOW_DIR)/final.sha256
	rm -f $(RESULTS)/6_* $(LOGS)/6_* $(REPORTS)/6_* $(REPORTS)/final_*
	cp $(FINAL_SOURCE) $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(ROUTE_ORFS) -o $(CURDIR)/$(RESULTS)/6_1_fill.odb -o $(CURDIR)/$(RESULTS)/6_1_fill.sdc $(CURDIR)/$(LOGS)/6_report.log
	tools/flow_check.sh $(LOGS)/6_*.log || { rm -f $@; exit 1; }
	@grep -q '^report_final: finished' $(LOGS)/6_report.log || { echo "final report did not finish"; rm -f $@; exit 1; }
	@cat $(REPORTS)/final_summary.txt

$(FINAL).gds: $(FINAL).def
	$(ROUTE_ORFS) -o $(CURDIR)/$(LOGS)/6_report.log -o $(CURDIR)/$(FINAL).def $(CURDIR)/$@
	@! grep -n -E 'ERROR|Error' $(LOGS)/6_1_merge.log || { rm -f $@; exit 1; }
	@test -s $@

$(FLOW_DIR)/final.png: $(FINAL).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL).def PICTURE_PNG=$@ \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1 || { tail $(FLOW_DIR)/final_picture.log; exit 1; }
	@test -s $@

route: $(FINAL).def $(FINAL).gds $(FLOW_DIR)/final.png final-timing

# Clock insertion delay and skew over every register and register-file clock
# pin, and the buffers in front of the register files, at SS and FF
check-clocks: $(FINAL).def $(TIMING_DIR)/func_SS.txt
	@status=0; for corner in SS FF; do \
		CHECK_DEF=$(FINAL).def CHECK_SPEF=$(FINAL_RCX) CHECK_SDC=constraints/tcc_func.sdc \
		CHECK_CORNER=$$corner CHECK_CONFIG=flow/config.mk CHECK_REPORT=$(REPORTS)/clocks_$$corner.txt \
			$(OPENROAD) -no_splash -exit flow/clock_report.tcl > $(FLOW_DIR)/check_clocks_$$corner.log 2>&1 || status=1; \
		grep -q '^clock_report: 0 failures' $(FLOW_DIR)/check_clocks_$$corner.log || status=1; \
		echo "== $$corner"; cat $(REPORTS)/clocks_$$corner.txt || status=1; \
	done; exit $$status

# hand-off views: one session a mode and a corner for the timing models.
# Mission operation (tcc_slow.lib, tcc_fast.lib, tcc.sdc) is written from
# mode ring, which times every path of mode func and the ring ports too;
# scan shift (tcc_shift_slow.lib, tcc_shift_fast.lib, tcc_shift.sdc) from
# mode shift.
VIEWS := $(BUILD)/views
VIEWS_LIBS_slow := $(TCC_LIBS)
VIEWS_LIBS_fast := $(subst _SS_,_FF_,$(TCC_LIBS))
VIEWS_SDC_tcc := constraints/tcc_views.sdc
VIEWS_SDC_tcc_shift := constraints/tcc_views_shift.sdc
VIEWS_MODELS := $(foreach model,tcc_slow tcc_fast tcc_shift_slow tcc_shift_fast,$(VIEWS)/$(model).lib)

views: $(VIEWS_MODELS) $(VIEWS)/tcc.lef $(VIEWS)/tcc.sdc $(VIEWS)/tcc_shift.sdc \
	$(VIEWS)/tcc.v $(VIEWS)/tcc.spef $(VIEWS)/tcc.gds check-views check-abstract

# The timing models are timed on the final timing's extraction, with the
# platform's via resistances, whose slack equals sign-off's (run release-6).
# The stem is slow, fast, shift_slow or shift_fast.
$(VIEWS)/tcc_%.lib: $(FINAL).def $(FINAL_RCX) flow/views.tcl $(CONSTRAINTS) $(VIEWS_CONSTRAINTS)
	mkdir -p $(VIEWS)
	VIEWS_ODB=$(FINAL).odb VIEWS_LIBS='$(VIEWS_LIBS_$(lastword $(subst _, ,$*)))' \
	VIEWS_NAME=$(if $(filter shift_%,$*),tcc_shift,tcc) VIEWS_CORNER=$(lastword $(subst _, ,$*)) \
	VIEWS_SDC=$(VIEWS_SDC_$(if $(filter shift_%,$*),tcc_shift,tcc)) VIEWS_ABSTRACT=$(if $(filter slow,$*),1,0) \
	VIEWS_SPEF=$(FINAL_RCX) VIEWS_DIR=$(VIEWS) \
		$(LAYPNR) -exit flow/views.tcl > $(VIEWS)/views_$*.log 2>&1 || { tail $(VIEWS)/views_$*.log; exit 1; }
	tools/flow_check.sh $(VIEWS)/views_$*.log || { rm -f $@; exit 1; }
	@grep -q '^views: tcc_$* written' $(VIEWS)/views_$*.log || { echo "views: $* did not finish"; rm -f $@; exit 1; }

$(VIEWS)/tcc_box.lef $(VIEWS)/tcc.sdc: $(VIEWS)/tcc_slow.lib
$(VIEWS)/tcc_shift.sdc: $(VIEWS)/tcc_shift_slow.lib

# Each timing model must carry the arcs that the chip times across the
# block's ports in its mode: a setup and a hold check on each input, a
# clock-to-output arc on each output (flow/check_views.py).
VIEWS_INPUTS := ring_in ring_shift ring_update cell_tvalid cell_tdata cell_tlast clus_ready
VIEWS_OUTPUTS := ring_out cell_tready clus_valid clus_data clus_last
VIEWS_SHIFT_INPUTS := scan_in
VIEWS_SHIFT_OUTPUTS := scan_out

check-views: $(VIEWS_MODELS) flow/check_views.py
	@status=0; \
	for view in $(VIEWS)/tcc_slow.lib $(VIEWS)/tcc_fast.lib; do \
		$(PYTHON) flow/check_views.py $$view --cell tcc --inputs $(VIEWS_INPUTS) --outputs $(VIEWS_OUTPUTS) || status=1; \
	done; \
	for view in $(VIEWS)/tcc_shift_slow.lib $(VIEWS)/tcc_shift_fast.lib; do \
		$(PYTHON) flow/check_views.py $$view --cell tcc --inputs $(VIEWS_SHIFT_INPUTS) --outputs $(VIEWS_SHIFT_OUTPUTS) || status=1; \
	done; exit $$status

# laypnr's abstract blocks the whole box on every used layer. It is cut to
# the L of the final DEF, with the outline as an OVERLAP obstruction.
$(VIEWS)/tcc.lef: $(VIEWS)/tcc_box.lef $(FINAL).def flow/abstract_outline.py
	$(PYTHON) flow/abstract_outline.py --def $(FINAL).def $< $@.new
	mv $@.new $@

# The abstract read back in KLayout against the L of its DEF. ABSTRACT_LEF
# and ABSTRACT_DEF point it at another pair, such as one written from the
# placed design.
PYTHON_EXE ?= python3
ABSTRACT_LEF ?= $(VIEWS)/tcc.lef
ABSTRACT_DEF ?= $(FINAL).def

check-abstract: $(ABSTRACT_LEF) $(ABSTRACT_DEF)
	$(PYTHON_EXE) flow/check_abstract.py --def $(ABSTRACT_DEF) $(ABSTRACT_LEF)

$(VIEWS)/tcc.v: $(FINAL).def
	mkdir -p $(VIEWS)
	cp $(FINAL).v $@

$(VIEWS)/tcc.spef: $(FINAL_RCX)
	mkdir -p $(VIEWS)
	cp $(FINAL_RCX) $@

$(VIEWS)/tcc.gds: $(FINAL).gds
	mkdir -p $(VIEWS)
	cp $< $@

# the sign-off groups that judge one layout against another
signoff-timing: $(FINAL).def $(FINAL).gds
	$(SIGNOFF) run $(CONFIG) --only slack,electrical,clocks --out $(BUILD)/so_slack

# The flow's own slack of the final layout, mode by mode and corner by
# corner, on wires that OpenROAD extracts with the platform's rules as
# sign-off does. laypnr's own extraction in the final report read setup at
# SS 19.7 ps worse than sign-off on the same layout (run route-5).

$(TIMING_DIR)/%.txt: $(FINAL).def flow/final_timing.tcl flow/via_resistance.tcl $(CONSTRAINTS)
	mkdir -p $(@D)
	$(if $(filter func_SS,$*),rm -f $(FINAL_RCX))
	FINAL_DEF=$(FINAL).def FINAL_SPEF=$(FINAL_RCX) TIMING_LIBS='$(TIMING_LIBS_$(lastword $(subst _, ,$*)))' \
	TIMING_SDC=constraints/tcc_$(firstword $(subst _, ,$*)).sdc TIMING_MODE=$(firstword $(subst _, ,$*)) \
	TIMING_CORNER=$(lastword $(subst _, ,$*)) TIMING_REPORT=$@.new \
		$(OPENROAD) -no_splash -exit flow/final_timing.tcl > $(@D)/$*.log 2>&1 || { tail $(@D)/$*.log; exit 1; }
	tools/flow_check.sh $(@D)/$*.log
	@grep -q '^final_timing: .* finished' $(@D)/$*.log || { echo "final timing $* did not finish"; exit 1; }
	mv $@.new $@

# func at SS extracts the wires; the other five read its file.
$(FINAL_RCX): $(TIMING_DIR)/func_SS.txt
$(foreach run,ring_SS shift_SS func_FF ring_FF shift_FF,$(TIMING_DIR)/$(run).txt): $(TIMING_DIR)/func_SS.txt

final-timing: $(foreach mode,func ring shift,$(foreach corner,SS FF,$(TIMING_DIR)/$(mode)_$(corner).txt))
	@cat $^

# SLVT share and stall slack of the routed design
check-final: $(FINAL).def $(TIMING_DIR)/func_SS.txt
	@CHECK_DEF=$(FINAL).def CHECK_SPEF=$(FINAL_RCX) CHECK_SDC=constraints/tcc_func.sdc \
		CHECK_REPORT=$(REPORTS)/check_final.txt \
		$(OPENROAD) -no_splash -exit flow/check_final.tcl > $(FLOW_DIR)/check_final.log 2>&1; status=$$?; \
		cat $(REPORTS)/check_final.txt 2>/dev/null || status=1; \
		grep -q '^check_final: 0 failures' $(FLOW_DIR)/check_final.log && test $$status -eq 0
