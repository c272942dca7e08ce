BUILD_DIR ?= build
LME := $(BUILD_DIR)/lme
PLATFORM_DIR := $(BUILD_DIR)/platform/asap7
RESULTS := $(abspath $(LME))/flow/results/asap7/lme/base
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_INPUTS := flow/config.mk $(wildcard flow/*.tcl) constraints/func.sdc

include tools/tools.mk

.PHONY: platform synth floorplan place cts route final check-floorplan signoff-early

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
