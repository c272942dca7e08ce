EQUIV_NETLIST ?= $(LME)/final.v
EQUIV_CLOCKS := $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')

.PHONY: equiv

# the routed netlist against the RTL, guided by the synthesis stages
equiv: final
	CLOCKS="$(EQUIV_CLOCKS)" sh tools/equiv.sh $(LME)/equiv $(PLATFORM_DIR) $(EQUIV_NETLIST) $(LME)/stages $(RTL)
