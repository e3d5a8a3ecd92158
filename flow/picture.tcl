# Layout picture of the placed design

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(STAGE_IN)

# Show placement density in 4 um bins, since cells are too small to draw at this width
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement rebuild

# Draw SRAMs, pins and density without the supply grid
save_image -width 640 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Placement Density" true] \
    $::env(STAGE_OUT)
