include = ["signoff/lme_eco.limits.toml", "signoff/lme_implementation.toml"]
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# the ECO rewires spare cells on V1 to V3 and M2 to M4, so every layer from V4 up keeps its mask. M1 is left out
# because the freeze counts the M1 enclosure of each new V1 via as a change of M1
[frozen]
start = "build/lme/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only ECO on the routed and filled database of release 1.5: spare cells rewired on V1 to V3 and M2 to M4, no cell added, removed, moved or resized"

# targets of release 1.6
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "cell_area_um2"
max = 10284.6
