SYNTHESIS = gatesyn tools/synth.tcl $(PLATFORM_DIR) $(LME) constraints/func.sdc $(RTL) > $(LME)/synth.log 2>&1 \
	|| { tail -20 $(LME)/synth.log; exit 1; }

# the layout repeats exactly only at one thread count, and releases are built at 8
FLOW_THREADS ?= 8

# the tree builds the clock latencies that a hook sets on pins ahead of it as skew, and then removes them
CTS_ARGS = -sink_clustering_enable -repair_clock_nets -latency_as_skew

# the layout tool's hold repair pads ends that already meet the hold margin; at global routing that added about
# 900 of 1,216 hold buffers at no gain in the worst hold slack, so only the ends that miss are repaired
REPAIR_TIMING_ARGS = -hold_missed_only

FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	BUILD_DIR=$(abspath $(BUILD_DIR)) \
	OPENROAD_EXE=/usr/local/bin/laypnr \
	NUM_CORES=$(FLOW_THREADS) \
	CTS_ARGS="$(CTS_ARGS)" \
	REPAIR_TIMING_ARGS="$(REPAIR_TIMING_ARGS)" \
	-o $(RESULTS)/1_2_yosys.v \
	-o $(RESULTS)/1_2_yosys.sdc

LAYOUT_SCRIPT = laypnr -exit -no_init
