include tools/checks_tools.mk

CHECKS := $(BUILD_DIR)/checks
SCAN_NETLIST ?= $(RESULTS)/6_final.v
VT_DB ?= $(RESULTS)/6_final.odb
VT_GDS ?= $(LME)/final.gds
PYTHON_EXE ?= python3
CLOCK_DB ?= $(RESULTS)/6_final.odb
SCAN_DB ?= $(RESULTS)/6_final.odb
# the stitching lists of the layout's run
SCAN_CHAINS_FILE ?= $(LME)/scan_chains.txt
SCAN_INVERSIONS_FILE ?= $(LME)/scan_inversions.txt
# the sources that the RTL checks read: the checkout, or a patched copy with its own design.json, bench and model
SOURCE_ROOT ?= .

.PHONY: check-xprop check-memory check-reset check-netlist-bench check-scan scan-links check-vt check-gds-vt check-clocks

check-xprop:
	SIMULATOR="$(SIMULATOR)" sh scripts/xprop_reset.sh $(CHECKS)/xprop $(SOURCE_ROOT)

# the bench with probes bound into the memory macros, which the sign-off bench may not hold
check-memory:
	BENCH_ROOT=$(SOURCE_ROOT) SIMULATOR="$(SIMULATOR)" sh scripts/memory_checks.sh $(CHECKS)/memory $(SOURCE_ROOT)

# the registers of the lists lose their core reset: each is loaded after the last edge of every core reset.
# The netlist gives the registers that keep their reset, which are checked at the end of every reset.
RESET_LISTS ?= tests/reset/unreset_registers.txt
RESET_SEED ?= 1
RESET_NETLIST ?= $(LME)/synth.v
RESET_RTL_ROOT ?= $(SOURCE_ROOT)
RESET_FILLS ?= zeros ones random x
RESET_PLUSARGS ?=

check-reset: $(RESET_NETLIST)
	BENCH_ROOT=$(SOURCE_ROOT) SIMULATOR="$(SIMULATOR)" TWO_STATE_SIMULATOR="$(TWO_STATE_SIMULATOR)" RESET_SEED=$(RESET_SEED) \
	RESET_NETLIST=$(RESET_NETLIST) RESET_RTL_ROOT=$(RESET_RTL_ROOT) RESET_FILLS="$(RESET_FILLS)" \
	RESET_PLUSARGS="$(RESET_PLUSARGS)" sh scripts/reset_check.sh $(CHECKS)/reset $(RESET_LISTS)

# the same bench on a frame whose vector buffer wraps and whose grid banks hold two vertex rows each, in four
# states only, one seed after another. It is too long for CI and runs in make signoff.
RESET_WIDE_SEEDS ?= 1 2 3
RESET_WIDE_FRAME ?= 256x208
RESET_WIDE_TIME_LIMIT ?= 300

.PHONY: check-reset-wide

check-reset-wide: $(RESET_NETLIST)
	BENCH_ROOT=$(SOURCE_ROOT) SIMULATOR="$(SIMULATOR)" TWO_STATE_SIMULATOR="$(TWO_STATE_SIMULATOR)" RESET_WIDE_SEEDS="$(RESET_WIDE_SEEDS)" \
	RESET_FRAME=$(RESET_WIDE_FRAME) RESET_TIME_LIMIT=$(RESET_WIDE_TIME_LIMIT) RESET_PLUSARGS="$(RESET_PLUSARGS)" \
	RESET_NETLIST=$(RESET_NETLIST) RESET_RTL_ROOT=$(RESET_RTL_ROOT) \
	sh scripts/reset_wide.sh $(CHECKS)/reset_wide $(RESET_LISTS)

# the bench on a synthesized or routed netlist, every register unknown at the start
NETLIST ?= $(LME)/synth.v
NETLIST_BENCH_JOBS ?= 3
NETLIST_BENCH_SECONDS ?= 1800

check-netlist-bench: $(NETLIST) $(PLATFORM_DIR)/config.mk
	BENCH_ROOT=$(SOURCE_ROOT) SIMULATOR="$(NETLIST_SIMULATOR)" PLATFORM_DIR=$(PLATFORM_DIR) NETLIST_BENCH_JOBS=$(NETLIST_BENCH_JOBS) \
	NETLIST_BENCH_SECONDS=$(NETLIST_BENCH_SECONDS) bash scripts/netlist_bench.sh $(NETLIST) $(CHECKS)/netlist_bench/$(basename $(notdir $(NETLIST)))

check-scan:
	SIMULATOR="$(SIMULATOR)" PLATFORM_DIR=$(PLATFORM_DIR) \
	sh scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS_FILE) $(SCAN_INVERSIONS_FILE) $(CHECKS)/scan

# scan links by the clock branches of their two flops, with the hold buffers on them
scan-links:
	mkdir -p $(CHECKS)
	ODB_FILE=$(SCAN_DB) $(LAYOUT_SCRIPT) scripts/scan_links.tcl >$(CHECKS)/scan_links.log 2>&1; \
	status=$$?; grep 'links: ' $(CHECKS)/scan_links.log; \
	test $$status -eq 0 && ! grep -q '^links: FAIL' $(CHECKS)/scan_links.log

# the layout tool prints much, so only the report lines are shown
VT_RECOVERY_REPORT ?= $(LME)/flow/reports/asap7/lme/base/vt_recovery.rpt

check-vt:
	mkdir -p $(CHECKS)
	ODB_FILE=$(VT_DB) VT_RECOVERY_REPORT=$(VT_RECOVERY_REPORT) $(LAYOUT_SCRIPT) scripts/vt_mix.tcl >$(CHECKS)/vt.log 2>&1; \
	status=$$?; grep 'vt: ' $(CHECKS)/vt.log; \
	test $$status -eq 0 && grep -q '^vt: PASS' $(CHECKS)/vt.log

# the merged GDS, read with KLayout's own reader
check-gds-vt:
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/gds_vt.py $(VT_GDS) >$(CHECKS)/gds_vt.log 2>&1; \
	status=$$?; cat $(CHECKS)/gds_vt.log; \
	test $$status -eq 0 && grep -q '^gds: PASS' $(CHECKS)/gds_vt.log

check-clocks:
	mkdir -p $(CHECKS)
	ODB_FILE=$(CLOCK_DB) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/func.sdc \
	CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) MACRO_MAX_OFFSET=$(MACRO_MAX_OFFSET) \
	$(LAYOUT_SCRIPT) scripts/clock_report.tcl >$(CHECKS)/clocks.log 2>&1; \
	status=$$?; grep 'clocks: ' $(CHECKS)/clocks.log; \
	test $$status -eq 0 && grep -q '^clocks: PASS' $(CHECKS)/clocks.log

RECOVERY_BUILD ?= $(BUILD_DIR)
RECOVERY_SIGNOFF ?= $(RECOVERY_BUILD)/signoff/lme
RECOVERY_RISK_LOG ?= $(RECOVERY_BUILD)/checks/risk/FF.log
RECOVERY_LME ?= $(RECOVERY_BUILD)/lme
RECOVERY_PLATFORM ?= $(RECOVERY_BUILD)/platform/asap7

.PHONY: recovery-report

# the tables go to the own build's checks, so that a read-only build can be reported on
recovery-report:
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/recovery_report.py --report $(RECOVERY_SIGNOFF)/report.json \
	--instances $(RECOVERY_SIGNOFF)/power/instances.tsv --risk-log $(RECOVERY_RISK_LOG) \
	--chains $(RECOVERY_LME)/scan_chains.txt --netlist $(RECOVERY_LME)/final.v \
	--lef-dir $(RECOVERY_PLATFORM)/lef --liberty-dir $(RECOVERY_PLATFORM)/lib/NLDM \
	--limits signoff/lme.limits.toml >$(CHECKS)/recovery_report.txt.tmp
	mv $(CHECKS)/recovery_report.txt.tmp $(CHECKS)/recovery_report.txt
	cat $(CHECKS)/recovery_report.txt

# reset logic of a synthesized netlist, and what the listed registers save without it
RESET_COST_NETLIST ?= $(LME)/synth.v
RESET_COST_LIST ?= runs/reset_removal_1_2.list
RESET_COST_POWER ?= $(RECOVERY_SIGNOFF)/power/instances.tsv

.PHONY: reset-cost

reset-cost:
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/reset_cost.py --netlist $(RESET_COST_NETLIST) --drop $(RESET_COST_LIST) \
	--liberty-dir $(PLATFORM_DIR)/lib/NLDM --instances $(RESET_COST_POWER) \
	--copies $(CHECKS)/reset_copies.txt >$(CHECKS)/reset_cost.txt.tmp
	mv $(CHECKS)/reset_cost.txt.tmp $(CHECKS)/reset_cost.txt
	tail -4 $(CHECKS)/reset_cost.txt

# spare islands of the routed layout against the specification's tables
SPARES_DB ?= $(RESULTS)/6_final.odb
# the check takes reach, area share and chain count from the specification's text where it states them,
# and from these only where it does not
SPARE_REACH ?= 30
SPARE_AREA_LIMIT ?= 2
SCAN_CHAINS ?= 12
SPARE_FAULTS := $(CHECKS)/spares/faults

.PHONY: check-spares spare-table check-spares-faults

spare_check = SPARES_DB=$(1) SPEC_FILE=doc/spec.rst SCAN_CHAINS_FILE=$(SCAN_CHAINS_FILE) SPARE_REACH=$(SPARE_REACH) \
	SPARE_AREA_LIMIT=$(SPARE_AREA_LIMIT) SCAN_CHAINS=$(SCAN_CHAINS) $(LAYOUT_SCRIPT) scripts/check_spares.tcl >$(2) 2>&1; \
	status=$$?; grep -E '^(pass|FAIL|spares): |^    ' $(2)

check-spares:
	mkdir -p $(CHECKS)/spares
	$(call spare_check,$(SPARES_DB),$(CHECKS)/spares/check.log); \
	test $$status -eq 0 && ! grep -q '^FAIL' $(CHECKS)/spares/check.log \
	&& test "$$(grep '^spares: ' $(CHECKS)/spares/check.log | tail -1)" = "spares: PASS"

# the table between the island markers, and nothing else, is written again
spare-table:
	SPARES_DB=$(SPARES_DB) SPEC_FILE=doc/spec.rst $(LAYOUT_SCRIPT) scripts/spare_table.tcl

# a damaged copy of the layout passes only when the check fails on it with the item named
define spare_fault
SPARES_DB=$(SPARES_DB) SPARE_FAULT=$(1) SPARE_FAULT_NAME=$(2) FAULT_DB=$(SPARE_FAULTS)/$(3).odb \
$(LAYOUT_SCRIPT) scripts/spare_faults.tcl >$(SPARE_FAULTS)/$(3)_write.log 2>&1 \
|| { tail -20 $(SPARE_FAULTS)/$(3)_write.log; exit 1; }
$(call spare_check,$(SPARE_FAULTS)/$(3).odb,$(SPARE_FAULTS)/$(3).log); \
test $$status -ne 0 && grep -q '^spares: FAIL' $(SPARE_FAULTS)/$(3).log && grep -q '^FAIL: $(4)' $(SPARE_FAULTS)/$(3).log \
|| { echo "spare faults: the check did not fail on $(3) with: $(4)"; exit 1; }
@echo "spare faults: $(3) fails as expected"
endef

check-spares-faults:
	mkdir -p $(SPARE_FAULTS)
	$(call spare_fault,island,ch0,no_ch0,the layout holds the specification)
	$(call spare_fault,cell,spare_x2y2_xor0,no_x2y2_xor0,every island holds the mix)

# standard-cell power of the sign-off run at TT by clock network, sequential and combinational cells, with the
# spares named apart. The bound is release 1.6's 43.23 mW scaled by 1.25/1.15 for the clock, plus 5%
POWER_SIGNOFF ?= $(BUILD_DIR)/signoff/lme
POWER_LIMIT_MW ?= 49.3

.PHONY: power-split

power-split:
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/power_split.py --report $(POWER_SIGNOFF)/report.json \
	--instances $(POWER_SIGNOFF)/power/instances.tsv --limit-mw $(POWER_LIMIT_MW) >$(CHECKS)/power_split.txt; \
	status=$$?; cat $(CHECKS)/power_split.txt; exit $$status

# die, rows, macros and pins of a routed layout, the start of the freeze. Release 1.6's layout is built from commit
# edc494c and not from this checkout, so its final DEF must be given by path.
OUTLINE_SOURCE ?=
OUTLINE_LAYOUT ?= release 1.6, commit edc494c
OUTLINE_DEF ?= signoff/lme_1_6_outline.def
OUTLINE_MACROS ?= fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram_256x128

.PHONY: outline-def

outline-def:
	@test -n "$(OUTLINE_SOURCE)" || { echo "outline-def: give the final DEF of $(OUTLINE_LAYOUT) as OUTLINE_SOURCE"; exit 1; }
	$(PYTHON_EXE) scripts/outline_def.py $(OUTLINE_SOURCE) --layout "$(OUTLINE_LAYOUT)" \
	$(addprefix --macro ,$(OUTLINE_MACROS)) --out $(OUTLINE_DEF)
