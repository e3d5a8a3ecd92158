# Congestion map of the global route

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(STAGE_IN)

# Route again as the flow does, signals on M2 to M7 with a quarter of each layer held back
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion

# Draw the congestion in the routing grid, SRAMs and pins, without the supply grid
gui::set_heatmap Routing rebuild
save_image -width 640 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option [list "Heat Maps/Routing Congestion" true] \
    $::env(STAGE_OUT)
