ECO_EQUIV_NAMES := tools/eco_equiv_names.txt
ECO_FAULT := $(ECO)/equiv_fault

.PHONY: eco-synth equiv-eco equiv-eco-fault

# the patched copy through the release's synthesis script, with its stages for the equivalence run.
# ECO_RTL comes from eco/source.mk, which the Makefile includes ahead of this file.
eco-synth: $(ECO)/synth.v

# the views of the ECO's layout are made with LME set to the ECO's folder, where the Makefile's own synthesis
# rule names the same file
ifneq ($(abspath $(ECO)),$(abspath $(LME)))
$(ECO)/synth.v: $(ECO_RTL) constraints/func.sdc tools/synth.tcl $(PLATFORM_DIR)/config.mk
	mkdir -p $(ECO)
	gatesyn tools/synth.tcl $(PLATFORM_DIR) $(ECO) constraints/func.sdc $(ECO_RTL) >$(ECO)/synth.log 2>&1 \
	|| { tail -20 $(ECO)/synth.log; exit 1; }
	grep -E '^(cells|registers|area) ' $(ECO)/synth.log
endif

# the ECO's routed netlist against the patched RTL, guided by the stages of its synthesis, with the spare flop
# under the name of the register that it implements
equiv-eco: eco $(ECO)/synth.v $(ECO_EQUIV_NAMES)
	CLOCKS="$(EQUIV_CLOCKS)" EQUIV_RENAMES=$(ECO_EQUIV_NAMES) \
	sh tools/equiv.sh $(ECO)/equiv $(PLATFORM_DIR) $(ECO)/final.v $(ECO)/stages $(ECO_RTL)

# The same proof on a copy of the ECO's netlist whose AO22 takes the new flag while block_done is low and keeps
# the held one while it is high. The target passes when eqcheck ran and did not prove the copy: it names no
# difference here but ends with no answer (exit 2), which the release notes record.
equiv-eco-fault: eco $(ECO)/synth.v $(ECO_EQUIV_NAMES)
	rm -rf $(ECO_FAULT)
	mkdir -p $(ECO_FAULT)
	perl -0pe 's{(\bspare_x3y4_ao0\s*\([^;]*?\.A2\()([^)]*)(\)[^;]*?\.B2\()([^)]*)\)}{$$1$$4$$3$$2)}' \
		$(ECO)/final.v >$(ECO_FAULT)/final.v
	grep -A6 ' spare_x3y4_ao0 ' $(ECO_FAULT)/final.v | tr -d ' \n' | grep -q '\.A2(_014097_).*\.B2(eco_block_done)' \
	|| { echo "equiv: the copy does not swap the AO22's A2 and B2"; exit 1; }
	CLOCKS="$(EQUIV_CLOCKS)" EQUIV_RENAMES=$(ECO_EQUIV_NAMES) \
	sh tools/equiv.sh $(ECO_FAULT)/proof $(PLATFORM_DIR) $(ECO_FAULT)/final.v $(ECO)/stages $(ECO_RTL) \
	>$(ECO_FAULT)/equiv.txt 2>&1; status=$$?; cat $(ECO_FAULT)/equiv.txt; \
	grep -q '^equiv: eqcheck exit [12] ' $(ECO_FAULT)/equiv.txt && test $$status -ne 0 \
	|| { echo "equiv: the swapped select was not refused (exit $$status)"; exit 1; }
	@echo "equiv: the swapped select is not proved, as it must not be"
