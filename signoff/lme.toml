include = ["signoff/lme.limits.toml", "signoff/lme_implementation.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/lme/synth.v"
def = "build/lme/final.def"
gds = "build/lme/final.gds"

# targets of the 800 ps grade beside the locked goals: clk at the speed grade's 800 ps, setup at SS keeps the
# 20 ps target on every functional path group, hold is met, and the cell area with the spare cells stays within
# 5% of release 1.6's 10,005.6 um2
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "cell_area_um2"
max = 10505

# the start holds only the die, rows, macros and pins of release 1.6's final DEF (make outline-def), because that
# layout is built from commit edc494c and not from this checkout. The freeze's cell and net figures are counted
# against this partial start, so they do not compare 1.7 with 1.6
[frozen]
start = "signoff/lme_1_6_outline.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in for release 1.6 in the ISP top: the new all-layer layout at the faster clock keeps the ports, pins, pin order, die and core of release 1.6"
