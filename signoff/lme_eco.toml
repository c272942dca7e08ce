include = ["signoff/lme_eco.limits.toml", "signoff/lme_implementation.toml"]
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[frozen]
start = "build/lme/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the routed and filled database of release 1.3: new logic cells on free sites, no start cell moved or removed"

# targets of the ECO
[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.0
