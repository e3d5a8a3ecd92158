# SSB sync tracker sign-off, 1.25 GHz grade
# The design description of the grade is design.json with the core clock at 0.8 ns, written by
# flow/grade_design.py into the build folder.
include = ["signoff/ssb_tracker_1g25.limits.toml", "signoff/block.toml"]
design = "build/designs/ssb_tracker_1g25.json"

[files]
synth = "build/flow_1g25/1_synth.v"
def = "build/flow_1g25/14_final.def"
gds = "build/flow_1g25/14_final.gds"

# Modes, with the core clock period of the grade in functional mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
