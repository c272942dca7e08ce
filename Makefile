BUILD_DIR ?= build
LME := $(BUILD_DIR)/lme
PLATFORM_DIR := $(BUILD_DIR)/platform/asap7
RESULTS := $(abspath $(LME))/flow/results/asap7/lme/base
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_INPUTS := flow/config.mk $(wildcard flow/*.tcl) constraints/func.sdc

include tools/tools.mk

.PHONY: platform synth floorplan place cts route final check-floorplan signoff-early ci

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

route: $(RESULTS)/1_2_yosys.v
	$(FLOW) route

final: $(RESULTS)/1_2_yosys.v
	$(FLOW) finish
	cp $(RESULTS)/6_final.gds $(LME)/final.gds
	cp $(RESULTS)/6_final.def $(LME)/final.def
	cp $(RESULTS)/6_final.v $(LME)/final.v

check-floorplan: place
	DEF_FILE=$(LME)/placed.def PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=flow/config.mk \
	SCAN_CHAINS_FILE=$(LME)/scan_chains.txt SCAN_INVERSIONS_FILE=$(LME)/scan_inversions.txt \
	$(LAYOUT_SCRIPT) scripts/check_floorplan.tcl

signoff-early: place
	signoff run signoff/lme.toml --early $(LME)/placed.def

include tools/equiv.mk
include scripts/checks.mk

ci:
	BUILD_DIR=$(BUILD_DIR) bash scripts/ci.sh

VIEWS := $(LME)/views
VIEWS_WORK := $(LME)/views_work
VIEWS_DB ?= $(RESULTS)/6_final.odb
VIEW_CORNERS := ss ff tt
VIEW_THREADS ?= 4

# library lists and technology files as the flow sets them
flow_variable = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) BUILD_DIR=$(abspath $(BUILD_DIR)) \
	$(addprefix print-,$(1)) | sed -n 's/^[A-Z_]*: //p')
view_libraries_ss = $(call flow_variable,SLOW_LIB_FILES)
view_libraries_ff = $(call flow_variable,FAST_LIB_FILES)
view_libraries_tt = $(call flow_variable,TC_NLDM_LIB_FILES ADDITIONAL_LIBS)

.PHONY: views

views: $(VIEWS)/lme.lef $(VIEW_CORNERS:%=$(VIEWS)/lme_%.lib) $(VIEWS)/lme.sdc $(VIEWS)/lme_shift.sdc \
	$(VIEWS)/lme.v $(VIEWS)/lme.gds
	VIEWS_DIR=$(VIEWS) VIEW_CORNERS="$(VIEW_CORNERS)" CHECK_DIR=$(VIEWS_WORK) \
	TECH_LEF=$(call flow_variable,TECH_LEF) \
	$(LAYOUT_SCRIPT) scripts/views_check.tcl >$(VIEWS_WORK)/check.log 2>&1; \
	status=$$?; grep -e 'views: ' -e '^\[WARNING' -e '^\[ERROR' $(VIEWS_WORK)/check.log; \
	test $$status -eq 0 && grep -q '^views: PASS' $(VIEWS_WORK)/check.log \
	&& ! grep -q -e '^\[WARNING' -e '^\[ERROR' $(VIEWS_WORK)/check.log

$(VIEWS)/lme.spef $(VIEWS)/lme.lef &: $(VIEWS_DB) scripts/views.tcl
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	VIEW=layout VIEWS_DIR=$(VIEWS) ODB_FILE=$(VIEWS_DB) NUM_CORES=$(VIEW_THREADS) \
	RCX_RULES=$(call flow_variable,RCX_RULES) \
	$(LAYOUT_SCRIPT) scripts/views.tcl >$(VIEWS_WORK)/layout.log 2>&1 \
	|| { tail -20 $(VIEWS_WORK)/layout.log; exit 1; }

# write_timing_model can count the clock port's driving cell into every arc,
# so the models are written without set_driving_cell
$(VIEWS_WORK)/model.sdc: constraints/func.sdc
	mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< >$@

$(VIEWS)/lme_%.lib: $(VIEWS)/lme.spef $(VIEWS_WORK)/model.sdc scripts/views.tcl
	VIEW=$* VIEWS_DIR=$(VIEWS) ODB_FILE=$(VIEWS_DB) NUM_CORES=$(VIEW_THREADS) \
	MODEL_SDC=$(VIEWS_WORK)/model.sdc LIB_FILES="$(view_libraries_$*)" \
	$(LAYOUT_SCRIPT) scripts/views.tcl >$(VIEWS_WORK)/$*.log 2>&1 \
	|| { tail -20 $(VIEWS_WORK)/$*.log; exit 1; }
	grep '^views: ' $(VIEWS_WORK)/$*.log

$(VIEWS)/lme.sdc: constraints/func.sdc
$(VIEWS)/lme_shift.sdc: constraints/shift.sdc
$(VIEWS)/lme.v: $(LME)/final.v
$(VIEWS)/lme.gds: $(LME)/final.gds
$(VIEWS)/lme.sdc $(VIEWS)/lme_shift.sdc $(VIEWS)/lme.v $(VIEWS)/lme.gds:
	mkdir -p $(VIEWS)
	cp $< $@

# the whole sign-off: layout, hand-off views, the project's own checks, then the command
.PHONY: signoff
signoff: final views check-floorplan check-xprop check-scan check-vt check-clocks equiv
	signoff run signoff/lme.toml
