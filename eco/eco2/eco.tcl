# ECO 1 and ECO 2 in metal on the base's final layout

source $::env(FLOW_DIR)/open_corners.tcl
set reports $::env(REPORTS)
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
    puts "eco: $message"
    exit 1
}

# Read the patch netlists, each with the prefix of its folder for its new nets
set ports {}
set port_prefix {}
set net_prefix {}
set cells {}
set registers {}
foreach patch $::env(ECO_PATCH) {
    set prefix "[file tail [file dirname $patch]]_"
    set patch_text [regsub -all {//[^\n]*} [read [open $patch]] {}]
    set patch_ports 0
    set patch_cells 0
    foreach {all kind point tree direction name} [regexp -all -inline \
            {\(\*\s*(tap|break)\s*=\s*"([^"]+)"(?:\s*,\s*tree\s*=\s*"(\w+)")?\s*\*\)\s*(input|output)\s+wire\s+(\w+)} $patch_text] {
        if {[dict exists $ports $name] && [dict get $ports $name] ne [list $kind $point $direction $tree]} {
            fail "port $name of $patch differs from the one of an earlier patch"
        }
        if {$tree ni {"" same inverted}} { fail "tree of port $name must be same or inverted, not $tree" }
        dict set ports $name [list $kind $point $direction $tree]
        dict set port_prefix $name $prefix
        incr patch_ports
    }
    foreach {all site register master name body} [regexp -all -inline \
            {\(\*\s*site\s*=\s*"(\w+)"(?:\s*,\s*register\s*=\s*"([^"]+)")?\s*\*\)\s*(\w+)\s+(\w+)\s*\(([^;]*)\);} $patch_text] {
        if {[lsearch -index 0 $cells $name] >= 0} { fail "cell $name of $patch is named in an earlier patch" }
        set pins {}
        foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(\s*([\w\[\]]+)\s*\)} $body] {
            dict set pins $pin $net
            dict set net_prefix $net $prefix
        }
        lappend cells [list $name $site $master $pins]
        if {$register ne ""} { dict set registers $name $register }
        incr patch_cells
    }
    if {!$patch_cells || !$patch_ports} { fail "no cells or no ports in $patch" }
    puts "Patch $patch: $patch_cells cells, $patch_ports ports"
}

# Find a base pin by instance and pin name
proc base_iterm {point} {
    set split [string last / $point]
    set inst [$::block findInst [string range $point 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { fail "no instance for $point" }
    set iterm [$inst findITerm [string range $point [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} { fail "no pin for $point" }
    return $iterm
}

# Output pins of the spare kinds
set outputs {Y QN}

# Note the base instance that each site taps; the clock and the core reset are found near each spare
set site_points {}
set site_feeders {}
set driver_site {}
foreach cell $cells {
    lassign $cell name site master pins
    dict for {pin net} $pins {
        if {$pin in $outputs} { dict set driver_site $net $site }
    }
}
foreach cell $cells {
    lassign $cell name site master pins
    dict for {pin net} $pins {
        if {$pin in $outputs || $net in {clk rst}} continue
        if {[dict exists $ports $net] && [lindex [dict get $ports $net] 3] ne ""} continue
        if {[dict exists $ports $net]} {
            set inst [[base_iterm [lindex [dict get $ports $net] 1]] getInst]
            dict set site_points $site [$inst getName] [$inst getLocation]
        } elseif {[dict exists $driver_site $net] && [dict get $driver_site $net] ne $site} {
            dict set site_feeders $site [dict get $driver_site $net] 1
        }
    }
}

# Place each site at the centroid of its taps, or of the sites that feed it
set site_xy {}
dict for {site points} $site_points {
    set xs [lmap point [dict values $points] { lindex $point 0 }]
    set ys [lmap point [dict values $points] { lindex $point 1 }]
    dict set site_xy $site [list [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs]}] \
        [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
}
dict for {site feeders} $site_feeders {
    if {[dict exists $site_xy $site]} continue
    set xs [lmap feeder [dict keys $feeders] { lindex [dict get $site_xy $feeder] 0 }]
    set ys [lmap feeder [dict keys $feeders] { lindex [dict get $site_xy $feeder] 1 }]
    dict set site_xy $site [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
dict for {site xy} $site_xy {
    puts [format "Site %-16s %.2f %.2f um" $site {*}[lmap value $xy { expr {$value / $dbu} }]]
}

# Collect the free spares: named spare_*, each input but clock and scan on a tie cell, outputs unused
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} continue
    set usable 1
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && ![tied $iterm]} { set usable 0 }
        if {[$iterm isOutputSignal] && $pin ne "QN" && [$iterm getNet] ne "NULL"} { set usable 0 }
    }
    if {$usable} { dict lappend free $master $inst }
}
dict for {master insts} $free { puts [format "Free spares %-22s %d" $master [llength $insts]] }

# Give each patch cell the nearest free spare of its kind to its site, by distance and then name
set chosen {}
set report [open $reports/eco_spares.rpt w]
puts $report [format "%-22s %-16s %-22s %-24s %s" cell site kind spare distance_um]
foreach cell $cells {
    lassign $cell name site master pins
    lassign [dict get $site_xy $site] sx sy
    set best ""
    foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && [$inst getName] < [$best getName])} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { fail "no free spare $master left for $name" }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set chosen $name $best
    puts $report [format "%-22s %-16s %-22s %-24s %.2f" $name $site $master [$best getName] [expr {$best_distance / $dbu}]]
}
close $report

# Note the register of the patched RTL that each spare flip-flop implements
set listing [open $reports/eco_registers.txt w]
dict for {name register} $registers { puts $listing "[[dict get $chosen $name] getName] $register" }
close $listing

# Trace a reset's buffer tree from its root, and keep the nets of one polarity
proc tree_nets {root wanted} {
    set nets [expr {$wanted ? {} : [list $root]}]
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue head]
        lassign $head net inversions
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB|INV)} $master]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL" || [llength [$out getBTerms]]} continue
            set parity [expr {($inversions + [string match INV* $master]) % 2}]
            if {$parity == $wanted} { lappend nets $out }
            lappend queue [list $out $parity]
        }
    }
    return $nets
}
set reset_nets [tree_nets [[base_iterm [lindex [dict get $ports rst] 1]] getNet] 0]
puts "Core reset nets of the root's polarity: [llength $reset_nets]"
set tree_taps {}
dict for {name port} $ports {
    lassign $port kind point direction tree
    if {$tree eq ""} continue
    dict set tree_taps $name [tree_nets [[base_iterm $point] getNet] [expr {$tree eq "inverted"}]]
    if {![llength [dict get $tree_taps $name]]} { fail "no net of $point's tree for $name" }
    puts "Nets of $point's tree for $name: [llength [dict get $tree_taps $name]]"
}

# Nearest net of a list to a point, by its nearest pin
proc nearest_net {nets x y} {
    set best ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && [$net getName] < [$best getName])} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# Start the edits. The spares and their tie nets are dont_touch in the base: free them for the edit alone.
set touched {}
proc touch {net} {
    if {$net eq "NULL"} return
    dict set ::touched [$net getName] $net
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::held_nets $net
    }
}
set held_nets {}
set held_insts {}
dict for {name inst} $chosen {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held_insts $inst
    }
}

# Read the nets of the taps and the old nets of the break pins, then move each break pin to a new net
set patch_nets {}
dict for {name port} $ports {
    lassign $port kind point direction tree
    if {$direction ne "input" || $name in {clk rst} || $tree ne ""} continue
    set net [[base_iterm $point] getNet]
    if {$net eq "NULL"} { fail "no net on $point" }
    dict set patch_nets $name $net
}
dict for {name port} $ports {
    lassign $port kind point direction
    if {$kind ne "break" || $direction ne "output"} continue
    set iterm [base_iterm $point]
    touch [$iterm getNet]
    set net [odb::dbNet_create $block [dict get $port_prefix $name]$name]
    $iterm disconnect
    $iterm connect $net
    dict set patch_nets $name $net
    touch $net
}

# Take the spare outputs' nets, a flip-flop's scan link among them, then make the patch's own nets
foreach cell $cells {
    lassign $cell name site master pins
    set inst [dict get $chosen $name]
    dict for {pin wire} $pins {
        if {$pin ni $outputs} continue
        set iterm [$inst findITerm $pin]
        set existing [$iterm getNet]
        if {[dict exists $patch_nets $wire]} {
            if {$existing ne "NULL"} { fail "[$inst getName] $pin is wired already and cannot drive $wire" }
            $iterm connect [dict get $patch_nets $wire]
        } elseif {$existing ne "NULL"} {
            dict set patch_nets $wire $existing
        } else {
            set net [odb::dbNet_create $block [dict get $net_prefix $wire]$wire]
            $iterm connect $net
            dict set patch_nets $wire $net
        }
        touch [$iterm getNet]
    }
}

# Move the spare inputs off their tie cells
set taps [open $reports/eco_taps.rpt w]
foreach cell $cells {
    lassign $cell name site master pins
    set inst [dict get $chosen $name]
    dict for {pin wire} $pins {
        if {$pin in $outputs} continue
        set iterm [$inst findITerm $pin]
        if {$wire eq "clk"} {
            set clock [$iterm getNet]
            if {$clock eq "NULL" || ([$clock getSigType] ne "CLOCK" && ![string match clknet* [$clock getName]])} {
                fail "[$inst getName] has no clock on $pin"
            }
            continue
        }
        if {$wire eq "rst"} {
            set net [nearest_net $reset_nets {*}[$inst getLocation]]
        } elseif {[dict exists $tree_taps $wire]} {
            set net [nearest_net [dict get $tree_taps $wire] {*}[$inst getLocation]]
        } elseif {[dict exists $patch_nets $wire]} {
            set net [dict get $patch_nets $wire]
        } else {
            fail "$name.$pin reads $wire, which nothing drives"
        }
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        touch $net
        puts $taps [format "%-24s %-4s %-18s %s" [$inst getName] $pin $wire [$net getName]]
    }
}
close $taps

# Move a cell's input pin onto another net
proc move_pin {iterm net} {
    touch [$iterm getNet]
    touch $net
    $iterm disconnect
    $iterm connect $net
}

# Driving cell of a pin's net
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "[[$iterm getInst] getName] [[$iterm getMTerm] getName] has no net" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    fail "nothing drives [$net getName]"
}

# Drop the read data registers' reset: one input of each D gate is on the port reset's tree, and joins the other
set reset_tree [concat [dict get $tree_taps port_reset] [dict get $tree_taps port_reset_n]]
set moves [open $reports/eco_moves.rpt w]
for {set bit 0} {$bit < 32} {incr bit} {
    set name "u_port.response_data\[$bit\]\$_SDFF_PP0_"
    set register [$block findInst $name]
    if {$register eq "NULL"} { fail "no register $name" }
    set gate [driver_of [$register findITerm D]]
    set master [[$gate getMaster] getName]
    if {![regexp {^(AND2|OR2|NAND2|NOR2)x} $master]} { fail "$name has $master on its D, not a two-input gate" }
    set reset_pins {}
    set data_pins {}
    foreach pin {A B} {
        set iterm [$gate findITerm $pin]
        if {[$iterm getNet] in $reset_tree} { lappend reset_pins $iterm } else { lappend data_pins $iterm }
    }
    if {[llength $reset_pins] != 1} { fail "[$gate getName] has [llength $reset_pins] inputs on the port reset" }
    set reset_pin [lindex $reset_pins 0]
    set data_net [[lindex $data_pins 0] getNet]
    puts $moves [format "%-24s %-22s %-2s %-16s -> %s" [$gate getName] $master [[$reset_pin getMTerm] getName] \
        [[$reset_pin getNet] getName] [$data_net getName]]
    move_pin $reset_pin $data_net
}

# Take the port reset's term off the read gate's enable, onto the nearest tie-low net
set gate_cell [$block findInst u_port.u_read_gate.u_cell]
if {$gate_cell eq "NULL"} { fail "no read gate" }
set enable_gate [driver_of [$gate_cell findITerm ENA]]
set master [[$enable_gate getMaster] getName]
if {![string match AO32x* $master]} { fail "the read gate's enable comes from $master, not an AO32" }
foreach pin {A1 A2 A3} {
    if {[[$enable_gate findITerm $pin] getNet] in $reset_tree} { fail "[$enable_gate getName] $pin is on the port reset" }
}
lassign [$enable_gate getLocation] gx gy
set tie_net ""
foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$tie_net eq "" || $distance < $tie_distance} {
        set tie_net $net
        set tie_distance $distance
    }
}
if {$tie_net eq ""} { fail "no tie-low net" }
foreach pin {B1 B2} {
    set iterm [$enable_gate findITerm $pin]
    if {[lsearch -exact [dict get $tree_taps port_reset] [$iterm getNet]] < 0} {
        fail "[$enable_gate getName] $pin is not on the port reset"
    }
    puts $moves [format "%-24s %-22s %-2s %-16s -> %s (%.2f um)" [$enable_gate getName] $master $pin \
        [[$iterm getNet] getName] [$tie_net getName] [expr {double($tie_distance) / $dbu}]]
    move_pin $iterm $tie_net
}
close $moves
puts "Pins moved: 34"

# Keep the spares and tie nets dont_touch again
foreach inst $held_insts { $inst setDoNotTouch 1 }
foreach net $held_nets { $net setDoNotTouch 1 }

# Keep the clock networks out of the edit
dict for {name net} $touched {
    if {[$net getSigType] eq "CLOCK" || [string match clknet* $name]} { fail "the edit touches clock net $name" }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GCLK}} { fail "the edit touches clock net $name" }
    }
}

# Take the wires off every touched net, to be routed again around the held wiring of all others
set listing [open $::env(ECO_NETS) w]
dict for {name net} [lsort -stride 2 -index 0 $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $listing $name
}
close $listing
puts "Nets to route again: [dict size $touched]"
write_def $::env(ECO_EDIT)
