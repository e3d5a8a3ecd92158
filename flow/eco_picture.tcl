# Layout picture with an ECO's nets marked

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(STAGE_IN)

# Read the touched nets
set file [open $::env(ECO_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
if {[llength $names] == 0} { error "eco picture: $::env(ECO_NETS) names no net" }

# Mark each touched net and dim every other one. A name missing from the layout stops the picture, so that a list
# from another build cannot give a picture with nets left out.
set block [ord::get_db_block]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco picture: net $name is not in $::env(STAGE_IN)" }
    gui::focus_net $net
    gui::highlight_net $name 0
}
puts "ECO nets marked: [llength $names]"

# Draw the die without the supply grid
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -width 1200 \
    -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(STAGE_OUT)
