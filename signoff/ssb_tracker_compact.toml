# SSB sync tracker sign-off, compact derivative
# The 1.0 GHz design with ECO 1's function in its netlist, on its own smaller die, and ECO 2 in metal on that base
# layout. The design description is the copy with ECO 2 that make ECO=eco1 eco-source writes, and the frozen check
# compares the layout with the base's final DEF.
include = ["signoff/ssb_tracker_compact.limits.toml", "signoff/block.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/flow_compact_eco2/1_synth.v"
def = "build/flow_compact_eco2/14_final.def"
gds = "build/flow_compact_eco2/14_final.gds"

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
start = "build/flow_compact/14_final.def"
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
