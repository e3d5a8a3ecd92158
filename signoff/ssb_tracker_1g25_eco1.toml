# SSB sync tracker sign-off, ECO 1 and ECO 2 on the 1.25 GHz grade
# The design description is the patched copy's with the core clock at 0.8 ns, written by make ECO=eco1
# eco-source. The layout is the grade's final layout changed in metal alone, so the frozen check compares it
# with the grade's final DEF.
include = ["signoff/ssb_tracker_1g25.limits.toml", "signoff/block.toml"]
design = "build/designs/ssb_tracker_1g25_eco1.json"

[files]
synth = "build/flow_1g25_eco1/1_synth.v"
def = "build/flow_1g25_eco1/14_final.def"
gds = "build/flow_1g25_eco1/14_final.gds"

# Modes, with the core clock period of the grade in functional mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Metal-only change: the cells and their places, the clock tree, the pins and outline, and the supply grid's
# wires and vias on V7 to M9 stay as they are on the base
[frozen]
start = "build/flow_1g25/14_final.def"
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
