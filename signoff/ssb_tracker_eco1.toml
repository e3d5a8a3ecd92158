# SSB sync tracker sign-off, ECO 1 and ECO 2 on the 1.0 GHz grade
# The design description is the patched copy's, written by make ECO=eco1 eco-source. The layout is the base's
# final layout changed in metal alone, so the frozen check compares it with the base's final DEF.
include = ["signoff/ssb_tracker.limits.toml", "signoff/block.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/flow_eco1/1_synth.v"
def = "build/flow_eco1/14_final.def"
gds = "build/flow_eco1/14_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Metal-only change: the cells and their places, the clock tree, the pins and outline, and the supply grid's
# wires and vias on V7 to M9 stay as they are on the base
[frozen]
start = "build/flow/14_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
