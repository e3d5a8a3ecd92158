# Clock tree skew, insertion delay and slew

source [file join [file dirname [info script]] open_layout.tcl]
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

# Keep every clock-path slew limit that the constraints set
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set words [lmap arg $args { if {[string match -* $arg]} continue; set arg }]
        set limit [lindex $words 0]
        foreach object [concat {*}[lrange $words 1 end]] {
            set name [get_name $object]
            if {![dict exists $::clock_path_limits $name] || $limit < [dict get $::clock_path_limits $name]} {
                dict set ::clock_path_limits $name $limit
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
foreach sdc $::env(CHECK_SDC) { read_sdc $sdc }

# Parasitics: given, extracted from the routing, or estimated from the placement
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts "Parasitics from $::env(CHECK_SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
    puts "Parasitics extracted from the routing"
} else {
    source $::env(CHECK_WIRE_RC)
    estimate_parasitics -placement
    puts "Parasitics estimated from the placement, as the layout has no routing"
}
set_propagated_clock [all_clocks]
# Update timing before any property is read. After extraction the graph is not built yet, and an arrival query then crashes.
sta::find_timing

# Walk each clock from its port through buffers, inverters and clock gates
proc walk {port} {
    set tree_pins {}
    set sinks {}
    set repeaters 0
    set gates 0
    set others {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set visited {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            lappend tree_pins $iterm
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set pin_name [[$iterm getMTerm] getName]
            set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
            set gate_output [$inst findITerm GCLK]
            if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                incr repeaters
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT"} { lappend pending [$output getNet] }
                }
            } elseif {$gate_output ne "NULL" && $pin_name eq "CLK"} {
                incr gates
                lappend pending [$gate_output getNet]
            } else {
                set pin [get_pins -quiet [$inst getName]/$pin_name]
                if {$pin ne "" && [get_property $pin is_register_clock]} {
                    lappend sinks $pin
                } else {
                    lappend others [$inst getName]/$pin_name
                }
            }
        }
    }
    list $tree_pins $sinks $repeaters $gates $others
}

# Measure each clock
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} { error "clock $name has [llength $sources] sources" }
    set port [get_full_name [lindex $sources 0]]
    lassign [walk $port] tree_pins sinks repeaters gates others
    puts "Clock $name at $corner in $mode: [llength $sinks] register and macro clock pins,\
        $repeaters buffers and inverters, $gates clock gates, [llength $tree_pins] tree pins"
    if {[llength $others]} {
        puts "Clock $name also reaches [llength $others] other pins, such as [lindex $others 0]"
    }
    if {[llength $sinks] == 0} { error "clock $name reaches no register" }
    if {$repeaters == 0} {
        puts "FIGURE ${name}_tree_${mode}_${corner} none FAIL"
        puts "Clock $name has no tree: its port drives the clock gates and registers directly"
        incr ::faults
        continue
    }

    # Insertion delay and skew over the registers and macros, late arrivals alike
    if {$mode eq $::env(CHECK_SKEW_MODE)} {
        set earliest ""
        set latest ""
        set missing 0
        foreach pin $sinks {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || abs($arrival) > 1e20} {
                incr missing
                continue
            }
            if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
            if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
        }
        if {$missing} {
            puts "FIGURE ${name}_insertion_${corner}_ps unknown FAIL"
            puts "$missing clock pins of $name have no arrival"
            incr ::faults
        } else {
            puts "Earliest $name pin [lindex $earliest 1] at [format %.1f [lindex $earliest 0]] ps,\
                latest [lindex $latest 1] at [format %.1f [lindex $latest 0]] ps"
            set limit [expr {[info exists ::env(CHECK_INSERTION_MAX)] ? $::env(CHECK_INSERTION_MAX) : ""}]
            figure ${name}_insertion_${corner}_ps [lindex $latest 0] %.1f "" $limit
            set limit [expr {[info exists ::env(CHECK_SKEW_MAX)] ? $::env(CHECK_SKEW_MAX) : ""}]
            figure ${name}_skew_${corner}_ps [expr {[lindex $latest 0] - [lindex $earliest 0]}] %.1f "" $limit
        }
    }

    # Slew at every pin of the tree
    set worst ""
    foreach iterm $tree_pins {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} { error "the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$worst eq "" || $slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
    }
    puts "Worst $name tree slew at [lindex $worst 1]"
    set limit [expr {[dict exists $clock_path_limits $name] ? [dict get $clock_path_limits $name] : ""}]
    figure ${name}_tree_slew_${mode}_${corner}_ps [lindex $worst 0] %.1f "" $limit
}

if {$::faults} { error "$::faults clock figures over their limits or not measured" }
puts "CHECK clock_tree_${mode}_${corner} PASS"
