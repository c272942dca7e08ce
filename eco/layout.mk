ECO ?= $(BUILD_DIR)/eco
ECO_WORK := $(ECO)/work
ECO_FLOW_HOME := $(abspath $(ECO))/flow
ECO_RESULTS := $(ECO_FLOW_HOME)/results/asap7/lme/eco
ECO_CORNERS := ss tt ff
ECO_SPEFS := $(ECO_CORNERS:%=$(ECO)/lme_%.spef)
ECO_OUTPUTS := $(addprefix $(ECO)/final.,odb def v gds) $(ECO_SPEFS)
ECO_SPARES := eco/spares_taken.txt
ECO_LAYOUT_INPUTS := $(LME)/final.def $(RESULTS)/6_final.odb $(RESULTS)/5_route.sdc eco/edits.tcl eco/route.tcl \
	eco/layout.tcl $(ECO_SPARES) flow/config.mk tools/tools.mk
ECO_LEFS = $(call flow_variable,TECH_LEF SC_LEF ADDITIONAL_LEFS)

# the new wiring stays on M2 to M4, so that M1 and the layers from V4 up keep their masks
ECO_BOTTOM_LAYER := M2
ECO_TOP_LAYER := M4

.PHONY: eco eco-timing eco-masks eco-masks-fault

eco: $(ECO_OUTPUTS)

# make final copies 1.5's outputs on every call, so the ECO follows the content of its inputs
$(ECO)/inputs.sha256: final
	mkdir -p $(ECO)
	sha256sum $(ECO_LAYOUT_INPUTS) >$@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the touched nets routed in the scratch session from 1.5's DEF, with every other net held
$(ECO_WORK)/wires.tcl: $(ECO)/inputs.sha256
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK)
	START_DEF=$(LME)/final.def ECO_WIRES=$@.new ECO_WORK=$(ECO_WORK) NUM_CORES=$(FLOW_THREADS) \
	SPARES_TAKEN=$(ECO_SPARES) ECO_RELEASE=1.6 LEF_FILES="$(ECO_LEFS)" LIB_FILES="$(call flow_variable,SLOW_LIB_FILES)" \
	ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" \
	$(LAYOUT_SCRIPT) eco/route.tcl >$(ECO_WORK)/route.log 2>&1 \
	|| { tail -20 $(ECO_WORK)/route.log; rm -f $@.new; exit 1; }
	grep '^eco: ' $(ECO_WORK)/route.log
	test ! -s $(ECO_WORK)/route_drc.rpt || { echo "eco: the router left violations"; rm -f $@.new; exit 1; }
	mv $@.new $@

# the ECO's database is the fill stage of a flow variant of its own
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WORK)/wires.tcl
	rm -rf $(ECO_FLOW_HOME)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	START_DB=$(RESULTS)/6_final.odb ECO_DB=$@.new ECO_WIRES=$< NUM_CORES=$(FLOW_THREADS) \
	SPARES_TAKEN=$(ECO_SPARES) ECO_RELEASE=1.6 LIB_FILES="$(call flow_variable,SLOW_LIB_FILES)" \
	$(LAYOUT_SCRIPT) eco/layout.tcl >$(ECO_WORK)/layout.log 2>&1 \
	|| { tail -20 $(ECO_WORK)/layout.log; rm -f $@.new; exit 1; }
	grep '^eco: ' $(ECO_WORK)/layout.log
	mv $@.new $@

# the flow's own report, netlist, DEF and GDS merge, from the variant's folder so that the merge finds the
# cells' views. make must not rebuild the variant's fill stage, so the earlier results are left out with -o.
$(addprefix $(ECO_RESULTS)/6_final.,odb def v gds) &: $(ECO_RESULTS)/6_1_fill.odb
	rm -rf $(ECO_FLOW_HOME)/logs $(ECO_FLOW_HOME)/reports $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_fill.sdc
	$(FLOW) WORK_HOME=$(ECO_FLOW_HOME) FLOW_VARIANT=eco \
	-o $(ECO_RESULTS)/6_1_fill.odb -o $(ECO_RESULTS)/5_route.sdc finish >$(ECO_WORK)/finish.log 2>&1 \
	|| { tail -20 $(ECO_WORK)/finish.log; exit 1; }
	touch $(addprefix $(ECO_RESULTS)/6_final.,odb def v gds)

$(ECO)/final.%: $(ECO_RESULTS)/6_final.%
	cp $< $@

# parasitics of every corner from the routed DEF, extracted as for the hand-off views, of the ECO's layout and
# of 1.5's for the slacks before the ECO
ECO_BEFORE := $(ECO)/before
ECO_BEFORE_SPEFS := $(ECO_CORNERS:%=$(ECO_BEFORE)/lme_%.spef)

define eco_parasitics
mkdir -p $(dir $(firstword $(2))) $(ECO_WORK)
VIEW=parasitics VIEWS_DIR=$(dir $(firstword $(2))) DEF_FILE=$(1) NUM_CORES=$(VIEW_THREADS) VIEW_CORNERS="$(ECO_CORNERS)" \
LEF_FILES="$(ECO_LEFS)" LIB_FILE=$(firstword $(view_libraries_tt)) \
RCX_RULES=$(call flow_variable,RCX_RULES) SET_RC_TCL=$(call flow_variable,SET_RC_TCL) \
openroad -no_splash -no_init -exit scripts/views.tcl >$(3) 2>&1 \
|| { tail -20 $(3); rm -f $(2); exit 1; }
grep -e '^views: ' -e '^\[WARNING' -e '^\[ERROR' $(3)
if grep -q -e '^\[WARNING' -e '^\[ERROR' $(3); then rm -f $(2); exit 1; fi
endef

$(ECO_SPEFS) &: $(ECO)/final.def scripts/views.tcl
	$(call eco_parasitics,$(ECO)/final.def,$(ECO_SPEFS),$(ECO_WORK)/parasitics.log)

$(ECO_BEFORE_SPEFS) &: $(ECO)/inputs.sha256 scripts/views.tcl
	$(call eco_parasitics,$(LME)/final.def,$(ECO_BEFORE_SPEFS),$(ECO_WORK)/parasitics_before.log)

# setup at SS and hold at FF of both modes before and after the ECO, a session each, with the sequential views
# that the sign-off reads, and the paths through the tapped nets apart
ECO_SETUP_MIN ?= 20
ECO_HOLD_MIN ?= 0
ECO_TIMING := $(foreach side,before after,$(foreach mode,func shift,\
	$(foreach corner,ss ff,$(ECO_WORK)/timing_$(side)_$(mode)_$(corner).txt)))
eco_side = $(word 1,$(subst _, ,$*))
eco_mode = $(word 2,$(subst _, ,$*))
eco_corner = $(word 3,$(subst _, ,$*))

eco-timing: $(ECO_TIMING)
	cat $^

$(ECO_TIMING): $(ECO_WORK)/timing_%.txt: $(ECO)/final.v $(ECO_SPEFS) $(ECO_BEFORE_SPEFS) eco/timing.tcl \
	constraints/func.sdc constraints/shift.sdc $(call sequential_views,SS) $(call sequential_views,FF)
	TIMING_MODE=$(eco_mode) TIMING_CORNER=$(eco_corner) SETUP_MIN=$(ECO_SETUP_MIN) HOLD_MIN=$(ECO_HOLD_MIN) \
	NETLIST=$(if $(filter before,$(eco_side)),$(LME)/final.v,$(ECO)/final.v) \
	SPEF_DIR=$(if $(filter before,$(eco_side)),$(ECO_BEFORE),$(ECO)) NUM_CORES=$(VIEW_THREADS) \
	SPARE_REGISTER=$$(awk '$$3 == "register" && $$2 == "1.6" {print $$1}' $(ECO_SPARES)) \
	LEF_FILES="$(ECO_LEFS)" LIB_FILES="$(strip $(call view_timing_libraries,$(eco_corner)))" \
	openroad -no_splash -no_init -exit eco/timing.tcl >$(@:.txt=.log) 2>&1; \
	status=$$?; grep '^timing: ' $(@:.txt=.log) >$@.new; \
	test $$status -eq 0 && grep -q '^timing: PASS' $@.new || { cat $@.new; tail -5 $(@:.txt=.log); rm -f $@.new; exit 1; }
	mv $@.new $@

# every mask of the two GDS files compared, and only those of the ECO's layers may differ
ECO_MASKS := V1,V2,V3,M2,M3,M4

eco-masks: $(ECO_WORK)/masks.txt

$(ECO_WORK)/masks.txt: $(ECO)/final.gds eco/mask_diff.py
	python3 eco/mask_diff.py $(LME)/final.gds $(ECO)/final.gds $(ECO_MASKS) >$@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	grep -e CHANGED -e 'masks: [0-9]' -e PASS $@

# the comparison must fail when one of the ECO's layers is not allowed to change
eco-masks-fault: $(ECO)/final.gds eco/mask_diff.py
	! python3 eco/mask_diff.py $(LME)/final.gds $(ECO)/final.gds V1,V2,V3,M2,M3 >$(ECO_WORK)/masks_fault.txt
	grep 'masks: FAIL' $(ECO_WORK)/masks_fault.txt

# the run record's picture of the changed area, drawn from both GDS files and committed
.PHONY: eco-picture

eco-picture: $(ECO)/final.gds $(ECO)/final.def eco/eco_picture.py $(ECO_SPARES)
	mkdir -p doc/images
	klayout -zz -r eco/eco_picture.py -rd before=$(LME)/final.gds -rd after=$(ECO)/final.gds -rd def=$(ECO)/final.def \
	-rd lefs="$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef)" -rd image=doc/images/eco_1_6.png
