# SSB sync tracker sign-off, compact derivative
# The 1.0 GHz design with ECO 1's function in its netlist, built from the patched copy that make ECO=eco1
# eco-source writes, on its own smaller die.
include = ["signoff/ssb_tracker_compact.limits.toml", "signoff/block.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/flow_compact/1_synth.v"
def = "build/flow_compact/14_final.def"
gds = "build/flow_compact/14_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
