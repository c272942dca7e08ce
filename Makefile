BUILD_DIR ?= build
LME := $(BUILD_DIR)/lme
PLATFORM_DIR := $(BUILD_DIR)/platform/asap7
RESULTS := $(abspath $(LME))/flow/results/asap7/lme/base
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_INPUTS := flow/config.mk $(wildcard flow/*.tcl) constraints/func.sdc

include tools/tools.mk

.PHONY: platform synth floorplan place cts global-route route final check-floorplan feed-points signoff-early ci

platform: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: scripts/platform.sh
	sh scripts/platform.sh $(PLATFORM_DIR)

synth: $(LME)/synth.v

$(LME)/synth.v: $(RTL) constraints/func.sdc tools/synth.tcl $(PLATFORM_DIR)/config.mk
	mkdir -p $(LME)
	$(SYNTHESIS)
	grep -E '^(cells|registers|area) ' $(LME)/synth.log

# the flow starts afresh from the netlist whenever a netlist, constraint or flow script changes
$(RESULTS)/1_2_yosys.v: $(LME)/synth.v $(FLOW_INPUTS) tools/tools.mk
	rm -rf $(LME)/flow
	mkdir -p $(RESULTS)
	cp $(LME)/synth.v $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc

floorplan: $(RESULTS)/1_2_yosys.v
	$(FLOW) floorplan

place: $(RESULTS)/1_2_yosys.v
	$(FLOW) place
	test -s $(LME)/placed.def

cts: $(RESULTS)/1_2_yosys.v
	$(FLOW) cts

# ideas are judged here, before detailed routing
global-route: $(RESULTS)/1_2_yosys.v
	$(FLOW) grt

route: $(RESULTS)/1_2_yosys.v
	$(FLOW) route

final: $(RESULTS)/1_2_yosys.v
	$(FLOW) finish
	cp $(RESULTS)/6_final.gds $(LME)/final.gds
	cp $(RESULTS)/6_final.def $(LME)/final.def
	cp $(RESULTS)/6_final.v $(LME)/final.v

check-floorplan: place
	FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb SPEC_FILE=doc/spec.rst $(LAYOUT_SCRIPT) scripts/check_outline.tcl
	python3 scripts/feed_points.py --def $(LME)/placed.def --toml signoff/lme_implementation.toml
	DEF_FILE=$(LME)/placed.def PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=flow/config.mk \
	SCAN_CHAINS_FILE=$(LME)/scan_chains.txt SCAN_INVERSIONS_FILE=$(LME)/scan_inversions.txt \
	$(LAYOUT_SCRIPT) scripts/check_floorplan.tcl

# sign-off's supply feed points under the bumps, derived from the grid of the placed layout
feed-points: place
	python3 scripts/feed_points.py --def $(LME)/placed.def --toml signoff/lme_implementation.toml --write

signoff-early: place
	signoff run signoff/lme.toml --early $(LME)/placed.def

include tools/equiv.mk
include tools/routed_timing.mk
include scripts/checks.mk
include scripts/risk.mk

ci:
	BUILD_DIR=$(BUILD_DIR) bash scripts/ci.sh

# the detail-routed database, extracted and timed at SS for setup and FF for hold in both modes, a session each.
# A failed session's file is removed, so that none stands as done
ROUTED_DB ?= $(RESULTS)/5_route.odb
ROUTED_TIMING ?= $(LME)/routed_timing
ROUTED_THREADS ?= 2
ROUTED_SESSIONS := func_ss func_ff shift_ss shift_ff
ROUTED_RESULTS := $(ROUTED_SESSIONS:%=$(ROUTED_TIMING)/%.json)
ROUTED_TIMER = openroad -no_splash -no_init -exit
routed_mode = $(firstword $(subst _, ,$*))
routed_corner = $(lastword $(subst _, ,$*))

.PHONY: routed-timing

routed-timing: $(ROUTED_RESULTS)
	grep -h '^routed: .* worst ' $(ROUTED_RESULTS:.json=.log)

$(ROUTED_TIMING)/route.def: $(ROUTED_DB) scripts/routed_timing.tcl
	mkdir -p $(ROUTED_TIMING)
	$(ROUTED_DEF_WRITE)
	grep '^routed: ' $(ROUTED_TIMING)/def.log

$(ROUTED_TIMING)/route.spef: $(ROUTED_TIMING)/route.def scripts/routed_timing.tcl
	ROUTED_STEP=extract DEF_FILE=$< SPEF_FILE=$@ NUM_CORES=$(ROUTED_THREADS) \
	LEF_FILES="$(call flow_variable,TECH_LEF SC_LEF ADDITIONAL_LEFS)" LIB_FILE=$(firstword $(view_libraries_ss)) \
	RCX_RULES=$(call flow_variable,RCX_RULES) SET_RC_TCL=$(call flow_variable,SET_RC_TCL) \
	$(ROUTED_TIMER) scripts/routed_timing.tcl >$(ROUTED_TIMING)/extract.log 2>&1 \
	|| { tail -20 $(ROUTED_TIMING)/extract.log; rm -f $@; exit 1; }
	grep '^routed: ' $(ROUTED_TIMING)/extract.log

$(ROUTED_RESULTS): $(ROUTED_TIMING)/%.json: $(ROUTED_TIMING)/route.spef scripts/routed_timing.tcl \
	$(call sequential_views,SS) $(call sequential_views,FF)
	rm -f $@
	ROUTED_STEP=time ROUTED_MODE=$(routed_mode) ROUTED_CORNER=$(subst ss,SS,$(subst ff,FF,$(routed_corner))) \
	SDC_FILE=constraints/$(routed_mode).sdc PROJECT_ROOT=$(CURDIR) DEF_FILE=$(ROUTED_TIMING)/route.def SPEF_FILE=$< \
	RESULT_FILE=$@ NUM_CORES=$(ROUTED_THREADS) LEF_FILES="$(call flow_variable,TECH_LEF SC_LEF ADDITIONAL_LEFS)" \
	LIB_FILES="$(strip $(call view_timing_libraries,$(routed_corner)))" \
	$(ROUTED_TIMER) scripts/routed_timing.tcl >$(@:.json=.log) 2>&1 \
	|| { tail -20 $(@:.json=.log); rm -f $@; exit 1; }
	grep '^routed: ' $(@:.json=.log)

$(ROUTED_TIMING)/func_ss.json $(ROUTED_TIMING)/func_ff.json: constraints/func.sdc
$(ROUTED_TIMING)/shift_ss.json $(ROUTED_TIMING)/shift_ff.json: constraints/shift.sdc

VIEWS := $(LME)/views
VIEWS_WORK := $(LME)/views_work
VIEWS_DB ?= $(RESULTS)/6_final.odb
VIEW_CORNERS := ss tt ff
VIEW_THREADS ?= 4
# a model's port slack may differ from flat timing by this many ps. That is half the hold uncertainty of either
# clock, so a model error takes at most half of the top's hold margin at the block's ports.
VIEW_MAX_ERROR ?= 5

# library lists and technology files as the flow sets them
flow_variable = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) BUILD_DIR=$(abspath $(BUILD_DIR)) \
	$(addprefix print-,$(1)) | sed -n 's/^[A-Z_]*: //p')
view_libraries_ss = $(call flow_variable,SLOW_LIB_FILES)
view_libraries_ff = $(call flow_variable,FAST_LIB_FILES)
view_libraries_tt = $(call flow_variable,TC_NLDM_LIB_FILES ADDITIONAL_LIBS)

VIEW_MODES := func shift
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEWS)/lme_%.spef)
VIEW_SDCS := $(VIEW_MODES:%=$(VIEWS)/lme_%.sdc)
VIEW_FILES := $(VIEWS)/lme.gds $(VIEWS)/lme.v $(VIEWS)/lme_physical.v $(VIEW_SDCS) \
	$(VIEWS)/lme.lef $(VIEW_CORNERS:%=$(VIEWS)/lme_%.lib) $(VIEW_SPEFS)
VIEW_TIMING := $(foreach side,committed handoff,\
	$(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS_WORK)/$(side)_$(mode)_%.txt)))

# OpenSTA sessions read the sequential libraries without the condition on the clock gates' clock-to-output
# arcs, as sign-off does. With the condition, no clock passes a gate while scan_en is held high.
VIEW_SEQUENTIAL := $(foreach corner,SS TT FF,$(call sequential_views,$(corner)))
view_timing_libraries = $(foreach library,$(view_libraries_$(1)),\
	$(if $(filter asap7sc7p5t_SEQ_%,$(notdir $(library))),$(RISK)/liberty/$(notdir $(library)),$(library)))

.PHONY: views

views: $(VIEW_FILES) $(VIEW_CORNERS:%=$(VIEWS_WORK)/flat_%.txt) $(VIEWS_WORK)/top.sdc $(VIEW_TIMING)
	rm -f $(VIEWS)/README.rst
	VIEWS_DIR=$(VIEWS) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_MODES="$(VIEW_MODES)" CHECK_DIR=$(VIEWS_WORK) MAX_ERROR=$(VIEW_MAX_ERROR) \
	TECH_LEF=$(call flow_variable,TECH_LEF) DEF_FILE=$(LME)/final.def TOP_SDC=$(VIEWS_WORK)/top.sdc \
	$(LAYOUT_SCRIPT) scripts/views_check.tcl >$(VIEWS_WORK)/check.log 2>&1; \
	status=$$?; grep -e 'views: ' -e '^\[WARNING' -e '^\[ERROR' $(VIEWS_WORK)/check.log; \
	test $$status -eq 0 && grep -q '^views: PASS' $(VIEWS_WORK)/check.log \
	&& ! grep -q -e '^\[WARNING' -e '^\[ERROR' $(VIEWS_WORK)/check.log
	python3 scripts/views_readme.py $(VIEWS) $(VIEWS_WORK)/check.log $(call flow_variable,RCX_RULES) >$(VIEWS)/README.rst

# the layout tool's own extraction gives more capacitance than the sign-off's, so OpenROAD extracts the
# parasitics from the routed DEF with the rules and via resistances that the sign-off uses. The files of a
# failed session are removed, so that the next make does not take them as done.
$(VIEW_SPEFS) &: $(LME)/final.def scripts/views.tcl
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	VIEW=parasitics VIEWS_DIR=$(VIEWS) DEF_FILE=$(LME)/final.def NUM_CORES=$(VIEW_THREADS) VIEW_CORNERS="$(VIEW_CORNERS)" \
	LEF_FILES="$(call flow_variable,TECH_LEF SC_LEF ADDITIONAL_LEFS)" LIB_FILE=$(firstword $(view_libraries_tt)) \
	RCX_RULES=$(call flow_variable,RCX_RULES) SET_RC_TCL=$(call flow_variable,SET_RC_TCL) \
	openroad -no_splash -no_init -exit scripts/views.tcl >$(VIEWS_WORK)/parasitics.log 2>&1 \
	|| { tail -20 $(VIEWS_WORK)/parasitics.log; rm -f $(VIEW_SPEFS); exit 1; }
	grep -e '^views: ' -e '^\[WARNING' -e '^\[ERROR' $(VIEWS_WORK)/parasitics.log
	if grep -q -e '^\[WARNING' -e '^\[ERROR' $(VIEWS_WORK)/parasitics.log; then rm -f $(VIEW_SPEFS); exit 1; fi

# abstract and the netlist with physical cells
$(VIEWS)/lme.lef $(VIEWS)/lme_physical.v &: $(VIEWS_DB) scripts/views.tcl
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	VIEW=layout VIEWS_DIR=$(VIEWS) ODB_FILE=$(VIEWS_DB) NUM_CORES=$(VIEW_THREADS) \
	$(LAYOUT_SCRIPT) scripts/views.tcl >$(VIEWS_WORK)/layout.log 2>&1 \
	|| { tail -20 $(VIEWS_WORK)/layout.log; exit 1; }
	grep '^views: ' $(VIEWS_WORK)/layout.log

# write_timing_model can count the clock port's driving cell into every arc,
# so the models are written without set_driving_cell
$(VIEWS_WORK)/model.sdc: constraints/func.sdc
	mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< >$@

$(VIEWS)/lme_%.lib: $(VIEWS)/lme_%.spef $(VIEWS_WORK)/model.sdc scripts/views.tcl
	VIEW=$* VIEWS_DIR=$(VIEWS) ODB_FILE=$(VIEWS_DB) NUM_CORES=$(VIEW_THREADS) \
	MODEL_SDC=$(VIEWS_WORK)/model.sdc LIB_FILES="$(view_libraries_$*)" \
	$(LAYOUT_SCRIPT) scripts/views.tcl >$(VIEWS_WORK)/$*.log 2>&1 \
	|| { tail -20 $(VIEWS_WORK)/$*.log; exit 1; }
	grep '^views: ' $(VIEWS_WORK)/$*.log

# the check takes the port delays from the clock ports, since a model has no registers to count from. A model's
# arcs refer to its clock pin and hold the clock latency inside, so the bounds on the resets and crossings are
# checked with the latency counted. The driving cells are left out, as in the models.
$(VIEWS_WORK)/flat.sdc: $(VIEWS)/lme_func.sdc
	grep -v '^set_driving_cell' $< \
	| sed -e 's/ -reference_pin \[get_pins {[^}]*}\]//' -e 's/ -ignore_clock_latency//' >$@
	! grep -n -e '-reference_pin' $@

# what a top holds of the block's constraints. The memory derates stay inside the models.
$(VIEWS_WORK)/top.sdc: $(VIEWS_WORK)/flat.sdc
	grep -e '^create_clock' -e '^set_clock_uncertainty' -e '^set_case_analysis' -e '^set_load' \
	-e '^set_timing_derate' -e '^set_input_delay' -e '^set_output_delay' \
	-e '^set_max_delay' -e '^set_false_path' $< | grep -v 'get_lib_cells' >$@

$(VIEWS_WORK)/flat_%.txt: $(VIEWS)/lme.v $(VIEWS)/lme_%.spef $(VIEWS_WORK)/flat.sdc scripts/views_check.tcl
	FLAT_CORNER=$* VIEWS_DIR=$(VIEWS) CHECK_DIR=$(VIEWS_WORK) VIEW_CORNERS="$(VIEW_CORNERS)" \
	LEF_FILES="$(call flow_variable,TECH_LEF SC_LEF ADDITIONAL_LEFS)" LIB_FILES="$(view_libraries_$*)" \
	FLAT_SDC=$(VIEWS_WORK)/flat.sdc \
	$(LAYOUT_SCRIPT) scripts/views_check.tcl >$(VIEWS_WORK)/flat_$*.log 2>&1 \
	|| { tail -20 $(VIEWS_WORK)/flat_$*.log; rm -f $@; exit 1; }
	grep -e '^views: ' -e '^\[WARNING' -e '^\[ERROR' $(VIEWS_WORK)/flat_$*.log
	if grep -q -e '^\[WARNING' -e '^\[ERROR' $(VIEWS_WORK)/flat_$*.log; then rm -f $@; exit 1; fi

# the hand-off constraints are the committed ones, run in one session with every corner and written with each
# port delay counted from the register clock pin that the sign-off helper picked in this layout
$(VIEW_SDCS): $(VIEWS)/lme_%.sdc: constraints/%.sdc $(VIEWS)/lme.v $(VIEW_SPEFS) $(VIEW_SEQUENTIAL) \
	scripts/handoff_sdc.tcl
	CONSTRAINTS=$< OUTPUT=$@ VIEWS_DIR=$(VIEWS) VIEW_CORNERS="$(VIEW_CORNERS)" NUM_CORES=$(VIEW_THREADS) \
	LEF_FILES="$(call flow_variable,TECH_LEF SC_LEF ADDITIONAL_LEFS)" \
	$(foreach corner,$(VIEW_CORNERS),LIB_FILES_$(corner)="$(strip $(call view_timing_libraries,$(corner)))") \
	openroad -no_splash -no_init -exit scripts/handoff_sdc.tcl >$(VIEWS_WORK)/handoff_$*.log 2>&1 \
	|| { tail -20 $(VIEWS_WORK)/handoff_$*.log; rm -f $@; exit 1; }
	grep -e '^views: ' -e '^\[WARNING' -e '^\[ERROR' $(VIEWS_WORK)/handoff_$*.log
	if grep -q -e '^\[WARNING' -e '^\[ERROR' $(VIEWS_WORK)/handoff_$*.log; then rm -f $@; exit 1; fi

# flat timing of each mode at each corner, a session each, as sign-off times it. The committed constraints are
# read with the helper, the hand-off ones in a session that the helper must not reach.
view_mode = $(firstword $(subst _, ,$*))
view_corner = $(lastword $(subst _, ,$*))
define view_timing
TIMING_SIDE=$(1) TIMING_SDC=$(2) TIMING_MODE=$(view_mode) TIMING_CORNER=$(view_corner) NUM_CORES=$(VIEW_THREADS) \
VIEWS_DIR=$(VIEWS) CHECK_DIR=$(VIEWS_WORK) VIEW_CORNERS="$(VIEW_CORNERS)" \
LEF_FILES="$(call flow_variable,TECH_LEF SC_LEF ADDITIONAL_LEFS)" \
LIB_FILES="$(strip $(call view_timing_libraries,$(view_corner)))" \
openroad -no_splash -no_init -exit scripts/views_check.tcl >$(@:.txt=.log) 2>&1 \
|| { tail -20 $(@:.txt=.log); rm -f $@; exit 1; }
grep -e '^views: ' -e '^\[WARNING' -e '^\[ERROR' $(@:.txt=.log)
if grep -q -e '^\[WARNING' -e '^\[ERROR' $(@:.txt=.log); then rm -f $@; exit 1; fi
endef

$(VIEWS_WORK)/committed_%.txt: $(VIEWS)/lme.v $(VIEW_SPEFS) $(VIEW_SEQUENTIAL) scripts/views_check.tcl
	$(call view_timing,committed,constraints/$(view_mode).sdc)

$(VIEWS_WORK)/handoff_%.txt: $(VIEWS)/lme.v $(VIEW_SPEFS) $(VIEW_SEQUENTIAL) scripts/views_check.tcl
	$(call view_timing,handoff,$(VIEWS)/lme_$(view_mode).sdc)

$(VIEW_CORNERS:%=$(VIEWS_WORK)/committed_func_%.txt): constraints/func.sdc
$(VIEW_CORNERS:%=$(VIEWS_WORK)/committed_shift_%.txt): constraints/shift.sdc
$(VIEW_CORNERS:%=$(VIEWS_WORK)/handoff_func_%.txt): $(VIEWS)/lme_func.sdc
$(VIEW_CORNERS:%=$(VIEWS_WORK)/handoff_shift_%.txt): $(VIEWS)/lme_shift.sdc

$(VIEWS)/lme.v: $(LME)/final.v
$(VIEWS)/lme.gds: $(LME)/final.gds
$(VIEWS)/lme.v $(VIEWS)/lme.gds:
	mkdir -p $(VIEWS)
	cp $< $@

# the whole sign-off: the layout, the hand-off views and the project's own checks, the command, then the
# known-risk reports from the parasitics that the command extracted. The views and checks run four at a time
# once the layout is done, which is then taken as it stands.
.PHONY: signoff
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := views check-floorplan check-xprop check-memory check-reset check-reset-wide check-netlist-bench check-scan check-vt check-gds-vt check-clocks \
	check-window-depth check-spares check-spares-faults equiv

signoff: final
	$(MAKE) -j4 -o final -o place $(SIGNOFF_CHECKS)
	signoff run signoff/lme.toml $(SIGNOFF_FLAGS)
	$(MAKE) -j2 risk-report power-split

# the README's picture, drawn from the routed layout and committed
.PHONY: picture

picture: $(LME)/final.def scripts/floorplan_picture.py
	mkdir -p doc/images
	klayout -zz -r scripts/floorplan_picture.py -rd def=$(LME)/final.def \
	-rd lefs="$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(foreach memory,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(memory).lef)" \
	-rd image=doc/images/floorplan.png
