# Netlist tracing for the scan stages

# Loads of a net behind any buffers and inverters
proc plain_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend loads $iterm
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $loads
}

# The one flip-flop whose D alone a flip-flop output drives, through buffers and inverters, or nothing
proc sole_follower {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { return "" }
    # Skip the scan input, which the chain may already have put on the same net as the follower's D
    set loads [lmap load [plain_loads $net] { if {[[$load getMTerm] getName] eq "SI"} continue; set load }]
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![regexp {^(DFF|SDF)} [[$next getMaster] getName]]} { return "" }
    return $next
}

# The port a clock net comes from, back through buffers and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { error "clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getMTerm] getName] $iterm }
        }
        if {[dict exists $inputs CLK]} {
            set net [[dict get $inputs CLK] getNet]
        } elseif {[dict size $inputs] == 1} {
            set net [[lindex $inputs 1] getNet]
        } else {
            error "clock net [$net getName] comes from [$inst getName], neither buffer nor clock gate"
        }
    }
    error "clock net [$net getName] is too deep"
}
