ECO := $(BUILD_DIR)/eco
ECO_WORK := $(ECO)/work
ECO_FLOW_HOME := $(abspath $(ECO))/flow
ECO_RESULTS := $(ECO_FLOW_HOME)/results/asap7/lme/eco
ECO_CORNERS := ss tt ff
ECO_SPEFS := $(ECO_CORNERS:%=$(ECO)/lme_%.spef)
ECO_OUTPUTS := $(addprefix $(ECO)/final.,odb def v gds) $(ECO_SPEFS)
ECO_LAYOUT_INPUTS := $(RESULTS)/6_final.odb $(RESULTS)/5_route.sdc eco/layout.tcl flow/config.mk flow/final_report.tcl \
	constraints/func.sdc tools/tools.mk

# the layout ECO of release 1.4 on the routed and filled database of 1.3
.PHONY: eco eco-timing

eco: $(ECO_OUTPUTS)

# make final copies 1.3's outputs on every call, so the ECO follows the content of its inputs
$(ECO)/inputs.sha256: final
	mkdir -p $(ECO)
	sha256sum $(ECO_LAYOUT_INPUTS) >$@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the ECO's database is the fill stage of a flow variant of its own
$(ECO_RESULTS)/6_1_fill.odb: $(ECO)/inputs.sha256
	rm -rf $(ECO_FLOW_HOME) $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	START_DB=$(RESULTS)/6_final.odb ECO_DB=$@.new ECO_WORK=$(ECO_WORK) NUM_CORES=$(FLOW_THREADS) \
	SLOW_LIB_FILES="$(call flow_variable,SLOW_LIB_FILES)" FAST_LIB_FILES="$(call flow_variable,FAST_LIB_FILES)" \
	SET_RC_TCL=$(call flow_variable,SET_RC_TCL) RCX_RULES=$(call flow_variable,RCX_RULES) \
	FILL_CELLS="$(call flow_variable,FILL_CELLS)" FUNC_SDC=$(call flow_variable,FUNC_SDC) \
	PRE_FINAL_REPORT_TCL=$(call flow_variable,PRE_FINAL_REPORT_TCL) \
	MIN_ROUTING_LAYER=$(call flow_variable,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_variable,MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(call flow_variable,MIN_CLK_ROUTING_LAYER) \
	$(LAYOUT_SCRIPT) eco/layout.tcl >$(ECO_WORK)/layout.log 2>&1 \
	|| { tail -20 $(ECO_WORK)/layout.log; rm -f $@.new; exit 1; }
	grep '^eco: ' $(ECO_WORK)/layout.log
	mv $@.new $@

# the flow's own report, netlist, DEF and GDS merge, from the variant's folder so that the merge finds
# the cells' views. make must not rebuild the variant's fill stage, so the earlier results are left out with -o.
$(addprefix $(ECO_RESULTS)/6_final.,odb def v gds) &: $(ECO_RESULTS)/6_1_fill.odb
	rm -rf $(ECO_FLOW_HOME)/logs $(ECO_FLOW_HOME)/reports $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_fill.sdc
	$(FLOW) WORK_HOME=$(ECO_FLOW_HOME) FLOW_VARIANT=eco \
	-o $(ECO_RESULTS)/6_1_fill.odb -o $(ECO_RESULTS)/5_route.sdc finish >$(ECO_WORK)/finish.log 2>&1 \
	|| { tail -20 $(ECO_WORK)/finish.log; exit 1; }
	touch $(addprefix $(ECO_RESULTS)/6_final.,odb def v gds)

$(ECO)/final.%: $(ECO_RESULTS)/6_final.%
	cp $< $@

# parasitics of every corner from the routed DEF, extracted as for the hand-off views
$(ECO_SPEFS) &: $(ECO)/final.def scripts/views.tcl
	VIEW=parasitics VIEWS_DIR=$(ECO) DEF_FILE=$(ECO)/final.def NUM_CORES=$(VIEW_THREADS) VIEW_CORNERS="$(ECO_CORNERS)" \
	LEF_FILES="$(call flow_variable,TECH_LEF SC_LEF ADDITIONAL_LEFS)" LIB_FILE=$(firstword $(view_libraries_tt)) \
	RCX_RULES=$(call flow_variable,RCX_RULES) SET_RC_TCL=$(call flow_variable,SET_RC_TCL) \
	openroad -no_splash -no_init -exit scripts/views.tcl >$(ECO_WORK)/parasitics.log 2>&1 \
	|| { tail -20 $(ECO_WORK)/parasitics.log; rm -f $(ECO_SPEFS); exit 1; }
	grep -e '^views: ' -e '^\[WARNING' -e '^\[ERROR' $(ECO_WORK)/parasitics.log
	if grep -q -e '^\[WARNING' -e '^\[ERROR' $(ECO_WORK)/parasitics.log; then rm -f $(ECO_SPEFS); exit 1; fi

# setup at SS and hold at FF of both modes, a session each, with the sequential views that the sign-off reads
ECO_SETUP_MIN ?= 20
ECO_HOLD_MIN ?= 0
ECO_TIMING := $(foreach mode,func shift,$(foreach corner,ss ff,$(ECO_WORK)/timing_$(mode)_$(corner).txt))

eco-timing: $(ECO_TIMING)
	cat $^

$(ECO_TIMING): $(ECO_WORK)/timing_%.txt: $(ECO)/final.v $(ECO_SPEFS) eco/timing.tcl constraints/func.sdc \
	constraints/shift.sdc $(call sequential_views,SS) $(call sequential_views,FF)
	TIMING_MODE=$(firstword $(subst _, ,$*)) TIMING_CORNER=$(lastword $(subst _, ,$*)) \
	NETLIST=$(ECO)/final.v SPEF_DIR=$(ECO) SETUP_MIN=$(ECO_SETUP_MIN) HOLD_MIN=$(ECO_HOLD_MIN) NUM_CORES=$(VIEW_THREADS) \
	LEF_FILES="$(call flow_variable,TECH_LEF SC_LEF ADDITIONAL_LEFS)" \
	LIB_FILES="$(strip $(call view_timing_libraries,$(lastword $(subst _, ,$*))))" \
	openroad -no_splash -no_init -exit eco/timing.tcl >$(@:.txt=.log) 2>&1; \
	status=$$?; grep '^timing: ' $(@:.txt=.log) >$@.new; \
	test $$status -eq 0 && grep -q '^timing: PASS' $@.new || { cat $@.new; tail -5 $(@:.txt=.log); rm -f $@.new; exit 1; }
	mv $@.new $@
