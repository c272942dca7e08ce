include = ["signoff/lme.limits.toml", "signoff/lme_implementation.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/lme/synth.v"
def = "build/lme/final.def"
gds = "build/lme/final.gds"

# targets of release 1.5 beside the locked goals: setup at SS keeps the 20 ps target on every functional
# path group, hold is met, and the cell area with the spare cells stays within the release's bound
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "cell_area_um2"
max = 10284.6
