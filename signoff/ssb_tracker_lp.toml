# SSB sync tracker sign-off, low-power drop-in
# The 1.0 GHz design with ECO 1's function and every SRAM clock gated, and ECO 2 in metal on that base layout. The
# design description is the copy with ECO 2 that make DERIVATIVE=lp lp-source writes. The copy's folder is a
# variable, so -D source=DIR runs the checks on another copy of the same layout. The frozen check compares the
# layout with the base's final DEF.
include = ["signoff/ssb_tracker_lp.limits.toml", "signoff/block_lp.toml"]
design = "$source/design.json"

[vars]
source = "build/lp"

[files]
synth = "build/flow_lp_eco2/1_synth.v"
def = "build/flow_lp_eco2/14_final.def"
gds = "build/flow_lp_eco2/14_final.gds"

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
start = "build/flow_lp/14_final.def"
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
