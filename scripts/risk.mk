RISK ?= $(BUILD_DIR)/checks/risk
RISK_DEF ?= $(LME)/final.def
RISK_SPEF_DIR ?= $(BUILD_DIR)/signoff/lme/parasitics
RISK_CORNERS := SS FF
risk_role_SS := slow
risk_role_FF := fast
WINDOW_NETLIST ?= $(LME)/final.v
WINDOW_MAX_CELLS ?= 6

# timed in OpenROAD, as sign-off times. The layout tool takes its own branch of the port-budget
# helper, which picks another reference register and moves port slacks by a few tenths of a ps.
TIMER = openroad -no_splash -no_init -threads 4 -exit

sequential_views = $(foreach flavour,RVT LVT,$(RISK)/liberty/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib)
window_views = $(foreach flavour,RVT LVT,\
	$(foreach view,AO_$(flavour)_SS_nldm_211120 INVBUF_$(flavour)_SS_nldm_220122 OA_$(flavour)_SS_nldm_211120 \
	SIMPLE_$(flavour)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(view).lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
	$(foreach memory,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram_256x128,\
	$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

.PHONY: risk-report $(RISK_CORNERS:%=risk-report-%) check-window-depth

# sign-off drops the condition on the clock gates' clock-to-output arcs, under which
# OpenSTA passes no edge through a gate whose enable is constant
$(RISK)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	awk '/^ *timing \(\) \{/ { timing = 1; type = "" } /^ *\}$$/ { timing = 0 } \
	     timing && /timing_type :/ { type = $$3 } \
	     timing && type ~ /^combinational/ && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { sub(/when : .*/, "") } \
	     { print }' $< >$@.tmp
	mv $@.tmp $@

risk-report: $(RISK_CORNERS:%=risk-report-%)

# setup at SS and hold at FF, one corner a session
$(RISK_CORNERS:%=risk-report-%): risk-report-%: $(call sequential_views,%)
	mkdir -p $(RISK)
	PLATFORM_DIR=$(PLATFORM_DIR) RISK_CORNER=$* RISK_ROLE=$(risk_role_$*) \
	DEF_FILE=$(RISK_DEF) SPEF_FILE=$(RISK_SPEF_DIR)/$*.spef \
	SDC_FILE=constraints/func.sdc SEQUENTIAL_LIBERTY_DIR=$(RISK)/liberty \
	$(TIMER) scripts/risk_paths.tcl >$(RISK)/$*.log 2>&1; \
	status=$$?; grep '^risk: ' $(RISK)/$*.log | grep -v ' column '; \
	test $$status -eq 0 && grep -q '^risk: $* complete' $(RISK)/$*.log && ! grep -q '^risk: .*FAIL' $(RISK)/$*.log

check-window-depth:
	python3 scripts/window_depth.py --netlist $(WINDOW_NETLIST) --max-cells $(WINDOW_MAX_CELLS) $(window_views)

# setup at SS by path class on a database of the flow, with the wires of its global routing or an extraction
TRIAL ?= $(BUILD_DIR)/checks/trial
TRIAL_DB ?= $(RESULTS)/5_1_grt.odb
TRIAL_PARASITICS ?= global_route
TRIAL_NAME ?= $(basename $(notdir $(TRIAL_DB)))

.PHONY: trial-report

trial-report: $(call sequential_views,SS)
	mkdir -p $(TRIAL)
	ODB_FILE=$(TRIAL_DB) SDC_FILE=constraints/func.sdc PARASITICS=$(TRIAL_PARASITICS) \
	RC_FILE=$(PLATFORM_DIR)/setRC.tcl LIBERTY_FILES="$(filter-out %_SEQ_RVT_SS_nldm_220123.lib %_SEQ_LVT_SS_nldm_220123.lib,$(window_views)) $(call sequential_views,SS)" \
	$(LAYOUT_SCRIPT) scripts/trial_paths.tcl >$(TRIAL)/$(TRIAL_NAME).log 2>&1; \
	status=$$?; grep '^trial: ' $(TRIAL)/$(TRIAL_NAME).log; \
	test $$status -eq 0 && grep -q '^trial: complete' $(TRIAL)/$(TRIAL_NAME).log

# the flow's setup slack at SS against the sign-off's, endpoint by endpoint, on the final layout: the Vt stage's
# guard covers the flow's most optimistic endpoint under 200 ps at sign-off
GAP ?= $(BUILD_DIR)/checks/gap
GAP_SIGNOFF ?= $(BUILD_DIR)/signoff/lme
GAP_LIMIT_PS ?= 200

.PHONY: timing-gap

timing-gap:
	mkdir -p $(GAP)
	test -s $(GAP_SIGNOFF)/timing/func/SS/sta.tsv || { echo "gap: FAIL, no sign-off table in $(GAP_SIGNOFF)"; exit 1; }
	$(FLOW) run RUN_SCRIPT=$(abspath scripts/timing_gap.tcl) GAP_DIR=$(abspath $(GAP)) \
	SIGNOFF_SPEF=$(abspath $(GAP_SIGNOFF))/parasitics/SS.spef >$(GAP)/flow.log 2>&1 \
	|| { tail -20 $(GAP)/flow.log; exit 1; }
	python3 scripts/timing_gap.py $(GAP)/setup_ss_flow.txt $(GAP_SIGNOFF)/timing/func/SS/sta.tsv $(GAP_LIMIT_PS) \
	| tee $(GAP)/gap.txt
