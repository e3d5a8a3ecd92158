# Route of chosen nets around held wiring, clear of the tracks beside given clock nets

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Block ECO_CLEAR_TRACKS tracks on each side of every held wire of the clock nets, from M4 up, along the wire and
# one pitch beyond its ends. A wire in those tracks couples to the clock net over the whole run, and sign-off's
# extraction counts it as load on the clock. The blockage keeps the minimum spacing from the clock wire itself.
set lowest [[$tech findLayer M4] getRoutingLevel]
set tracks $::env(ECO_CLEAR_TRACKS)
set blocked 0
foreach name $::env(ECO_CLEAR_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_clear_route: no net $name" }
    if {[llength [$net getSWires]] == 0} { error "eco_clear_route: $name holds no held wiring" }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] < $lowest} continue
            set width [$layer getWidth]
            set space [$layer getSpacing]
            set pitch [$layer getPitch]
            set band [expr {$width + ($tracks - 1) * $pitch}]
            set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                odb::dbObstruction_create $block $layer [expr {$x1 - $pitch}] [expr {$y2 + $space}] \
                    [expr {$x2 + $pitch}] [expr {$y2 + $space + $band}]
                odb::dbObstruction_create $block $layer [expr {$x1 - $pitch}] [expr {$y1 - $space - $band}] \
                    [expr {$x2 + $pitch}] [expr {$y1 - $space}]
            } else {
                odb::dbObstruction_create $block $layer [expr {$x2 + $space}] [expr {$y1 - $pitch}] \
                    [expr {$x2 + $space + $band}] [expr {$y2 + $pitch}]
                odb::dbObstruction_create $block $layer [expr {$x1 - $space - $band}] [expr {$y1 - $pitch}] \
                    [expr {$x1 - $space}] [expr {$y2 + $pitch}]
            }
            incr blocked 2
        }
    }
}
puts "eco_clear_route: $blocked blockages of $tracks tracks beside the wires of $::env(ECO_CLEAR_NETS)"

# Route the nets that are left
global_route
set report $::env(REPORTS)/eco_clear_route_drc.rpt
detailed_route -no_timing -output_drc $report -verbose 1
write_def $::env(STAGE_OUT)

# Judge the rerouted nets alone. The blockages overlap held wires, which the router reports between fixed shapes,
# and they are gone from the final layout, whose whole rule check follows.
set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend routed [$net getName] }
}
set stream [open $report]
set text [read $stream]
close $stream
set own 0
set held 0
foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    set mine 0
    foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && [lsearch -exact $routed $name] >= 0} { set mine 1 }
    }
    if {$mine || [string first obstruction: $sources] < 0} { incr own } else { incr held }
}
if {[regexp -all {violation type:} $text] != $own + $held} { error "eco_clear_route: $report was not read whole" }
puts "eco_clear_route: routed [join $routed], $own violations on them, $held between held wires and blockages"
if {$own > 0} { error "eco_clear_route: $own violations on the rerouted nets in $report" }
