# simulator for the reset and scan checks
SIMULATOR = poppy sim --threads 4
# two-state build of the core reset check
TWO_STATE_SIMULATOR = poppy verilate --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style
# bench on a netlist. The bench keeps running after a failure, so a run ends at its 20th error.
NETLIST_SIMULATOR = $(SIMULATOR) --stop-after-errors 20
