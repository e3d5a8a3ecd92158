# SSB sync tracker sign-off, 1.0 GHz grade
include = ["signoff/ssb_tracker.limits.toml", "signoff/block.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/14_final.def"
gds = "build/flow/14_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
