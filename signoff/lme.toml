include = ["signoff/lme.limits.toml", "signoff/lme_implementation.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/lme/synth.v"
def = "build/lme/final.def"
gds = "build/lme/final.gds"
