# Scan chain stitching by location

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/netlist.tcl

# Collect the scan flip-flops by clock
set flops(clk) {}
set flops(cfg_clk) {}
set domain {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_cell} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![info exists flops($port)]} { error "scan_stitch: [$inst getName] is clocked from $port" }
    lappend flops($port) $inst
    dict set domain [$inst getName] $port
}
puts "Scan flip-flops: [llength $flops(clk)] on clk, [llength $flops(cfg_clk)] on cfg_clk"

# Keep each synchronizer's first stage right ahead of the stage it feeds, so that no chain ends on it
set leader {}
set first_stages {}
foreach inst [concat $flops(clk) $flops(cfg_clk)] {
    set next [sole_follower $inst]
    if {$next ne "" && [dict exists $domain [$next getName]]
            && [dict get $domain [$next getName]] eq [dict get $domain [$inst getName]]} {
        dict set leader [$next getName] $inst
        dict set first_stages [$inst getName] 1
    }
}
puts "Flip-flop pairs kept together: [dict size $leader]"

# Order a group of flip-flops as a loop from the south edge, up its west half and down its east half
proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc loop_order {insts} {
    set points {}
    foreach inst $insts { lappend points [concat [location $inst] [list $inst]] }
    set points [lsort -integer -index 0 $points]
    set half [expr {[llength $points] / 2}]
    set west [lsort -integer -index 1 [lrange $points 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $points $half end]]
    lmap point [concat $west $east] { lindex $point 2 }
}

# Expand each flip-flop into its run of leaders, first stage first
proc with_leaders {order} {
    set chain {}
    foreach inst $order {
        set run [list $inst]
        set name [$inst getName]
        while {[dict exists $::leader $name]} {
            set first [dict get $::leader $name]
            set run [linsert $run 0 $first]
            set name [$first getName]
        }
        lappend chain {*}$run
    }
    return $chain
}

# Split the clk flip-flops into 15 strips from west to east for chains 0 to 14, and give chain 15 the cfg_clk ones
set heads {}
foreach inst $flops(clk) {
    if {![dict exists $first_stages [$inst getName]]} { lappend heads [concat [location $inst] [list $inst]] }
}
set heads [lsort -integer -index 0 $heads]
set strips [expr {$scan_chains - 1}]
set per_strip [expr {double([llength $heads]) / $strips}]
for {set chain 0} {$chain < $strips} {incr chain} {
    set first [expr {round($chain * $per_strip)}]
    set last [expr {round(($chain + 1) * $per_strip) - 1}]
    set members [lmap point [lrange $heads $first $last] { lindex $point 2 }]
    set order($chain) [with_leaders [loop_order $members]]
}
set cfg_heads [lmap inst $flops(cfg_clk) { if {[dict exists $first_stages [$inst getName]]} continue; set inst }]
set order(15) [with_leaders [loop_order $cfg_heads]]

# Stitch each chain from scan_in through SI and QN to scan_out
set stale {}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {![llength $order($chain)]} { error "scan_stitch: chain $chain is empty" }
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $net
    }
    foreach inst $order($chain) {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { error "scan_stitch: [$inst getName] is on two chains" }
        $si connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $net
        }
        incr stitched
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old [$out_port getNet]
    if {$old ne "NULL"} {
        $out_port disconnect
        lappend stale $old
    }
    $out_port connect $net
    puts "Chain $chain: [llength $order($chain)] flip-flops"
}
set total [expr {[llength $flops(clk)] + [llength $flops(cfg_clk)]}]
if {$stitched != $total} { error "scan_stitch: $stitched of $total flip-flops stitched" }

# Remove the tie cells that held the scan outputs low, with their nets
foreach net [lsort -unique $stale] {
    if {[llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^TIE} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
}

# Every endpoint must be constrained
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $::env(REPORTS)/check_setup.rpt
set report [open $::env(REPORTS)/check_setup.rpt]
set findings [regexp -all -line {^Warning} [read $report]]
close $report
if {$findings > 0} {
    error "scan_stitch: the constraints leave gaps, see $::env(REPORTS)/check_setup.rpt"
}
puts "Constraints: every endpoint timed, every register clocked"

# SRAMs must be fixed, R0 or MY, inside the core, on the placement grid and apart
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * 1000)}]
set row_dbu [expr {round($row_height * 1000)}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "scan_stitch: $name is not fixed" }
    if {[$inst getOrient] ni {R0 MY}} { error "scan_stitch: $name stands in [$inst getOrient]" }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        error "scan_stitch: $name leaves the core"
    }
    if {($x0 - [$core xMin]) % $site_dbu || ($y0 - [$core yMin]) % $row_dbu} {
        error "scan_stitch: $name is off the placement grid"
    }
    foreach other $boxes {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { error "scan_stitch: $name overlaps $other_name" }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
}
puts "SRAMs: [llength $boxes] legal"

# Every supply pin must be on its net, and both nets whole
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
if {$open_pins} { error "scan_stitch: $open_pins supply pins are not connected" }
# Cells are not on their rows until detailed placement, so the grids are checked with the SRAMs alone.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
puts "Supplies: every pin connected, both grids whole"

# Save, with the netlist for the equivalence checker
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
