# make routed-timing: openroad cannot read the layout tool's database, so the layout tool writes the routed .odb as
# DEF (with the database's name and file time beside it) for the extraction and timing sessions
ROUTED_DEF_WRITE = ROUTED_STEP=def ROUTED_DB=$(ROUTED_DB) DEF_FILE=$(ROUTED_TIMING)/route.def NUM_CORES=1 \
	$(LAYOUT_SCRIPT) scripts/routed_timing.tcl >$(ROUTED_TIMING)/def.log 2>&1 \
	|| { tail -20 $(ROUTED_TIMING)/def.log; rm -f $(ROUTED_TIMING)/route.def; exit 1; }
