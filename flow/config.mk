export DESIGN_NAME = lme
export DESIGN_NICKNAME = lme
export PLATFORM = asap7

flow_dir := $(abspath $(dir $(DESIGN_CONFIG)))
project_dir := $(abspath $(flow_dir)/..)
BUILD_DIR ?= $(project_dir)/build
export LME_BUILD = $(abspath $(BUILD_DIR))/lme
export PLATFORM_DIR = $(abspath $(BUILD_DIR))/platform/asap7
export WORK_HOME = $(LME_BUILD)/flow
export FLOW_DIR = $(flow_dir)

# inputs
export SYNTH_NETLIST_FILES = $(LME_BUILD)/synth.v
export SDC_FILE = $(project_dir)/constraints/func.sdc
export FUNC_SDC = $(SDC_FILE)

# technology
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
memories = fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach memory,$(memories),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(memories),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, so it joins the platform's list
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# floorplan
export CORE_UTILIZATION_TARGET = 66
# the outline derived at the RTL freeze of release 1.3 (45f6a79), 244.62 x 122.31 um, which the specification gives
export DIE_ROWS = 453
export PRE_FLOORPLAN_TCL = $(flow_dir)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(flow_dir)/macros.tcl
export MACRO_CHANNEL = 8.0
export MACRO_HALO = 2.0
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export PDN_TCL = $(flow_dir)/pdn.tcl

# placement
export PLACE_DENSITY = 0.70
export PRE_IO_PLACEMENT_TCL = $(flow_dir)/pins.tcl
# spare islands: three rows each, every logic cell within 30 um (Manhattan) of an island centre, and a gap of
# up to 20 um between two macros counts as a channel. The grid keeps 4 um of the reach in hand: with 2 um a cell
# beside the vector buffer's channel stood 29.5 um from its nearest island
export SPARE_ISLAND_ROWS = 3
export SPARE_REACH = 30
export SPARE_GRID_MARGIN = 4
export SPARE_CHANNEL_WIDTH = 20
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(flow_dir)/write_placed.tcl
export SCAN_CHAINS = 12
export SCAN_CHAINS_FILE = $(LME_BUILD)/scan_chains.txt
export SCAN_INVERSIONS_FILE = $(LME_BUILD)/scan_inversions.txt
export PLACED_DEF = $(LME_BUILD)/placed.def

# repair and clock tree
export HOLD_SLACK_MARGIN = 15
# setup is repaired, and protected from hold repair, with ps to spare. At 800 ps the flow lost 5.4 ps of its
# global-route slack in detailed routing with 20 to spare, and 30 gave +38.4 ps at sign-off against +22.9 for
# no more cell area or power (runs record Trial at 800 ps)
export SETUP_SLACK_MARGIN = 30
export SKIP_CTS_REPAIR_TIMING = 1

# the memories are clocked this many ps ahead of the registers, so that their 50 ps input hold needs few
# buffers, and the pixel capture registers a little ahead of the mean arrival that the port budgets count from
export MEMORY_CLOCK_ADVANCE = 70
export CAPTURE_CLOCK_ADVANCE = 10
export PRE_CTS_TCL = $(flow_dir)/clock_targets.tcl
export POST_CTS_TCL = $(flow_dir)/post_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/global_route_repair.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# final
# LVT cells go back to RVT where setup at SS keeps 36 ps in the flow's timing. On the 800 ps layout the flow is at
# most 2.15 ps optimistic under 200 ps at sign-off (make timing-gap), so 23 ps would keep the 20 ps target. The
# 36 ps of releases 1.1 to 1.6 stay, because on the layout of 1.3 the lower guard gave up 14 to 20 ps of margin
# for 0.030 mW (Vt guard of release 1.3)
export POST_DENSITY_FILL_TCL = $(flow_dir)/vt_recovery.tcl
export VT_SETUP_GUARD ?= 36
export VT_HOLD_FLOOR = $(HOLD_SLACK_MARGIN)
export PRE_FINAL_REPORT_TCL = $(flow_dir)/final_report.tcl
export GDS_ALLOW_EMPTY = fake.*
