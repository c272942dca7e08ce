ECO ?= $(BUILD_DIR)/eco

.PHONY: eco-synth equiv-eco

# the patched copy through the synthesis script of the release, with its stages for the equivalence run.
# ECO_RTL comes from eco/source.mk, which the Makefile includes ahead of this file.
eco-synth: eco-source $(ECO)/synth.v

$(ECO)/synth.v: $(ECO_RTL) constraints/func.sdc tools/synth.tcl tools/eco.mk $(PLATFORM_DIR)/config.mk
	mkdir -p $(ECO)
	gatesyn tools/synth.tcl $(PLATFORM_DIR) $(ECO) constraints/func.sdc $(ECO_RTL) >$(ECO)/synth.log 2>&1 \
	|| { tail -20 $(ECO)/synth.log; exit 1; }
	grep -E '^(cells|registers|area) ' $(ECO)/synth.log

# the ECO's routed netlist against the patched RTL, guided by the stages of its synthesis
equiv-eco: eco eco-synth
	CLOCKS="$(EQUIV_CLOCKS)" sh tools/equiv.sh $(ECO)/equiv $(PLATFORM_DIR) $(ECO)/final.v $(ECO)/stages $(ECO_RTL)
