# SSB sync tracker sign-off, low-power drop-in
# The 1.0 GHz design with ECO 1's function and every SRAM clock gated, built from the patched copy that
# make DERIVATIVE=lp lp-source writes. The copy's folder is a variable, so -D source=DIR runs the checks on
# another copy of the same layout.
include = ["signoff/ssb_tracker_lp.limits.toml", "signoff/block_lp.toml"]
design = "$source/design.json"

[vars]
source = "build/lp"

[files]
synth = "build/flow_lp/1_synth.v"
def = "build/flow_lp/14_final.def"
gds = "build/flow_lp/14_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
