include tools/checks_tools.mk

CHECKS := $(BUILD_DIR)/checks
SCAN_NETLIST ?= $(RESULTS)/6_final.v
VT_DEF ?= $(RESULTS)/6_final.def
CLOCK_DB ?= $(RESULTS)/6_final.odb

.PHONY: check-xprop check-scan check-vt check-clocks

check-xprop:
	SIMULATOR="$(SIMULATOR)" sh scripts/xprop_reset.sh $(CHECKS)/xprop

check-scan:
	SIMULATOR="$(SIMULATOR)" PLATFORM_DIR=$(PLATFORM_DIR) \
	sh scripts/scan_shift.sh $(SCAN_NETLIST) $(LME)/scan_chains.txt $(LME)/scan_inversions.txt $(CHECKS)/scan

# the layout tool prints much, so only the report lines are shown
check-vt:
	mkdir -p $(CHECKS)
	DEF_FILE=$(VT_DEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT_SCRIPT) scripts/vt_mix.tcl >$(CHECKS)/vt.log 2>&1; \
	status=$$?; grep 'vt: ' $(CHECKS)/vt.log; \
	test $$status -eq 0 && grep -q '^vt: PASS' $(CHECKS)/vt.log

check-clocks:
	mkdir -p $(CHECKS)
	ODB_FILE=$(CLOCK_DB) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/func.sdc \
	CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) MACRO_MAX_OFFSET=$(MACRO_MAX_OFFSET) \
	$(LAYOUT_SCRIPT) scripts/clock_report.tcl >$(CHECKS)/clocks.log 2>&1; \
	status=$$?; grep 'clocks: ' $(CHECKS)/clocks.log; \
	test $$status -eq 0 && grep -q '^clocks: PASS' $(CHECKS)/clocks.log
