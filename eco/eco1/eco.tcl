# ECO 1 in metal on the base's final layout

source $::env(FLOW_DIR)/open_corners.tcl
set reports $::env(REPORTS)
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
    puts "eco: $message"
    exit 1
}

# Read the patch netlist
set patch_text [regsub -all {//[^\n]*} [read [open $::env(ECO_PATCH)]] {}]
set ports {}
foreach {all kind point direction name} [regexp -all -inline \
        {\(\*\s*(tap|break)\s*=\s*"([^"]+)"\s*\*\)\s*(input|output)\s+wire\s+(\w+)} $patch_text] {
    dict set ports $name [list $kind $point $direction]
}
set cells {}
set registers {}
foreach {all site register master name body} [regexp -all -inline \
        {\(\*\s*site\s*=\s*"(\w+)"(?:\s*,\s*register\s*=\s*"([^"]+)")?\s*\*\)\s*(\w+)\s+(\w+)\s*\(([^;]*)\);} $patch_text] {
    set pins {}
    foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(\s*([\w\[\]]+)\s*\)} $body] { dict set pins $pin $net }
    lappend cells [list $name $site $master $pins]
    if {$register ne ""} { dict set registers $name $register }
}
if {![llength $cells] || ![dict size $ports]} { fail "no cells or no ports in $::env(ECO_PATCH)" }
puts "Patch: [llength $cells] cells, [dict size $ports] ports"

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

# Trace the core reset's buffer tree, and keep the nets of the root's polarity
set reset_root [[base_iterm [lindex [dict get $ports rst] 1]] getNet]
set reset_nets [list $reset_root]
set queue [list [list $reset_root 0]]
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
        if {!$parity} { lappend reset_nets $out }
        lappend queue [list $out $parity]
    }
}
puts "Core reset nets of the root's polarity: [llength $reset_nets]"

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
set prefix eco1_
dict for {name port} $ports {
    lassign $port kind point direction
    if {$direction ne "input" || $name in {clk rst}} continue
    set net [[base_iterm $point] getNet]
    if {$net eq "NULL"} { fail "no net on $point" }
    dict set patch_nets $name $net
}
dict for {name port} $ports {
    lassign $port kind point direction
    if {$kind ne "break" || $direction ne "output"} continue
    set iterm [base_iterm $point]
    touch [$iterm getNet]
    set net [odb::dbNet_create $block $prefix$name]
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
            set net [odb::dbNet_create $block $prefix$wire]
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
