# Scan chain order by clock tree

# Chains stitched by location cross from one leaf of the tree to another at most hops, and a hop whose two
# flip-flops part high in the tree misses hold at FF by the derated difference of their branches. Stitching
# again along the built tree keeps most hops on one leaf and the rest between near branches.

source $::env(FLOW_DIR)/netlist.tcl

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Children of a clock net: the nets below its buffers, inverters and clock gates, and its scan flip-flops
proc tree_children {net} {
    set nets {}
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::scan_cell && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend nets $out }
        } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set out [[$inst findITerm GCLK] getNet]
            if {$out ne "NULL"} { lappend nets $out }
        }
    }
    list $nets $flops
}

# Centre of the scan flip-flops below a clock net, with their count
proc subtree_center {net} {
    set name [$net getName]
    if {[info exists ::subtree($name)]} { return $::subtree($name) }
    lassign [tree_children $net] nets flops
    set x 0.0
    set y 0.0
    set count 0
    foreach flop $flops {
        lassign [center $flop] fx fy
        set x [expr {$x + $fx}]
        set y [expr {$y + $fy}]
        incr count
    }
    foreach child $nets {
        lassign [subtree_center $child] cx cy ccount
        set x [expr {$x + $cx * $ccount}]
        set y [expr {$y + $cy * $ccount}]
        incr count $ccount
    }
    if {$count} { set ::subtree($name) [list [expr {$x / $count}] [expr {$y / $count}] $count] } \
    else { set ::subtree($name) [list 0 0 0] }
    return $::subtree($name)
}

# Walk a clock net depth first, each time to the nearest flip-flop or branch not yet taken
proc tree_walk {net cursor} {
    lassign [tree_children $net] nets flops
    set items {}
    foreach flop $flops { lappend items [list flop $flop [center $flop]] }
    foreach child $nets {
        lassign [subtree_center $child] cx cy count
        if {$count} { lappend items [list net $child [list $cx $cy]] }
    }
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance ""
        set index 0
        foreach item $items {
            set far [distance [lindex $item 2] $cursor]
            if {$best_distance eq "" || $far < $best_distance} {
                set best $index
                set best_distance $far
            }
            incr index
        }
        lassign [lindex $items $best] kind object point
        set items [lreplace $items $best $best]
        if {$kind eq "flop"} {
            lappend order $object
            set cursor $point
        } else {
            lassign [tree_walk $object $cursor] sub_order cursor
            lappend order {*}$sub_order
        }
    }
    list $order $cursor
}

# Find the synchronizer pairs, whose first stage stays right ahead of the stage it feeds
set leader {}
set first_stages {}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_cell} { lappend scan_flops $inst }
}
foreach inst $scan_flops {
    set next [sole_follower $inst]
    if {$next ne "" && [[$next getMaster] getName] eq $scan_cell
            && [clock_port [[$next findITerm CLK] getNet]] eq [clock_port [[$inst findITerm CLK] getNet]]} {
        dict set leader [$next getName] $inst
        dict set first_stages [$inst getName] 1
    }
}

# Order each clock's flip-flops along its tree, from the south-west corner, as runs of leaders and follower
set core [$block getCoreArea]
foreach port {clk cfg_clk} {
    lassign [tree_walk [[$block findBTerm $port] getNet] [list [$core xMin] [$core yMin]]] walk
    set runs($port) {}
    foreach inst $walk {
        if {[dict exists $first_stages [$inst getName]]} continue
        set run [list $inst]
        set name [$inst getName]
        while {[dict exists $leader $name]} {
            set first [dict get $leader $name]
            set run [linsert $run 0 $first]
            set name [$first getName]
        }
        lappend runs($port) $run
    }
}
set walked [llength [concat {*}$runs(clk) {*}$runs(cfg_clk)]]
if {$walked != [llength $scan_flops]} { error "scan_restitch: the trees reach $walked of [llength $scan_flops] scan flip-flops" }

# Cut the clk walk into parts of equal length for chains 0 to 14, by their centres from west to east
set strips [expr {$scan_chains - 1}]
set total [llength [concat {*}$runs(clk)]]
set parts {}
set part {}
set taken 0
foreach run $runs(clk) {
    lappend part {*}$run
    incr taken [llength $run]
    if {$taken >= round(double($total) * ([llength $parts] + 1) / $strips) && [llength $parts] < $strips - 1} {
        lappend parts $part
        set part {}
    }
}
lappend parts $part
set ranked {}
foreach part $parts {
    set x 0.0
    foreach inst $part { set x [expr {$x + [lindex [center $inst] 0]}] }
    lappend ranked [list [expr {$x / [llength $part]}] $part]
}
set chain 0
foreach entry [lsort -real -index 0 $ranked] {
    set order($chain) [lindex $entry 1]
    incr chain
}
set order(15) [concat {*}$runs(cfg_clk)]

# Start each chain at the end nearer its scan input pin
proc pin_point {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pin [pin_point "scan_in\[$chain\]"]
    set head [center [lindex $order($chain) 0]]
    set tail [center [lindex $order($chain) end]]
    if {[distance $tail $pin] < [distance $head $pin]} {
        # Reversing moves each first stage behind its follower, so swap every leader back ahead
        set reversed [lreverse $order($chain)]
        set fixed {}
        for {set index 0} {$index < [llength $reversed]} {incr index} {
            set inst [lindex $reversed $index]
            set run [list $inst]
            while {[dict exists $leader [[lindex $run 0] getName]] && $index + 1 < [llength $reversed]
                    && [lindex $reversed [expr {$index + 1}]] eq [dict get $leader [[lindex $run 0] getName]]} {
                incr index
                set run [linsert $run 0 [lindex $reversed $index]]
            }
            lappend fixed {*}$run
        }
        set order($chain) $fixed
    }
}

# Take every SI and scan output off its old net
set scan_inputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [lmap iterm [$port_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set port_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    lappend scan_inputs $port_net
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        set output_pin($chain) [[$driver getInst] findITerm A]
    } else {
        error "scan_restitch: scan_out\[$chain\] has no output buffer"
    }
    $output_pin($chain) disconnect
}
foreach inst $scan_flops { [$inst findITerm SI] disconnect }

# Remove the buffers and inverters that served only scan hops
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set out [[$inst findITerm Y] getNet]
        set in [[$inst findITerm A] getNet]
        if {$in ne "NULL" && [llength [$in getBTerms]]} continue
        if {$out ne "NULL" && ([llength [$out getBTerms]] || [$out getSigType] eq "CLOCK")} continue
        if {$out ne "NULL"} {
            set loads [lmap iterm [$out getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
            if {[llength $loads]} continue
        }
        odb::dbInst_destroy $inst
        if {$out ne "NULL" && ![llength [$out getITerms]]} { odb::dbNet_destroy $out }
        incr removed
        set again 1
    }
}
puts "Scan repeaters removed: $removed"

# Stitch each chain again in its new order
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [lindex $scan_inputs $chain]
    foreach inst $order($chain) {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
        incr stitched
    }
    $output_pin($chain) connect $net
    puts "Chain $chain: [llength $order($chain)] flip-flops"
}
if {$stitched != [llength $scan_flops]} { error "scan_restitch: $stitched of [llength $scan_flops] flip-flops stitched" }
