# Layout picture with the spare islands marked

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(STAGE_IN)

# Mark every spare cell. Marks need the viewer, so this script runs in it, off screen.
set spares [select -type Inst -name spare_* -highlight 1]
puts "Spare cells marked: $spares"

# Draw the die with cells, SRAMs and marks, without wires and the supply grid
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width 1200 \
    -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }] \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Clock false} \
    $::env(STAGE_OUT)
exit
