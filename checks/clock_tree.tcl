# Clock tree skew, insertion delay, slew and mean arrival

source [file join [file dirname [info script]] open_layout.tcl]
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
source $::env(CHECK_CLOCK_LIMITS)

# Find the limit of a figure, first matching row first. A dash means no limit.
proc limit_of {clock figure} {
    foreach {name kind corner mode value} $::clock_limits {
        if {$name eq $clock && $kind eq $figure && [string match $corner $::corner] && [string match $mode $::mode]} {
            if {$value eq "-"} { return "" }
            return $value
        }
    }
    error "no $figure limit for $clock at $::corner in $::mode in $::env(CHECK_CLOCK_LIMITS)"
}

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

# Build the timing graph first. Parasitics estimated before it exists are dropped without a warning.
set_propagated_clock [all_clocks]
sta::find_timing

# Find the port registers under the mode's own case analysis: every register clock pin whose register is
# reached from an input port, or reaches an output port. The scan ports count. The asynchronous resets have no
# port budget, and their synchronizers are left out unless another port reaches them.
set skipped_ports {rst_n cfg_rst_n}
foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] { lappend skipped_ports [get_full_name $source] }
}
proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        if {[sta::object_type $pin] ne "Pin"} continue
        foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $cell_pin is_register_clock]} { lappend found [get_full_name $cell_pin] }
        }
    }
    return $found
}
set port_pins {}
foreach port [all_inputs] {
    if {[get_full_name $port] in $skipped_ports} continue
    foreach pin [register_clock_pins [get_fanout -from $port -endpoints_only -flat]] { dict set port_pins $pin 1 }
}
foreach port [all_outputs] {
    foreach pin [register_clock_pins [get_fanin -to $port -startpoints_only -flat]] { dict set port_pins $pin 1 }
}
puts "[dict size $port_pins] register clock pins on port paths in $mode"

# Lift the case analysis of the test pins. The timer passes no clock edge through a clock gate whose enable is
# held, and shift mode holds every test enable at 1. The tree and its loads are the same in both modes.
unset_case_analysis [get_ports {scan_en test_mode}]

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
    # Extraction alone annotates nothing that the timer reads, so the check writes the SPEF and reads it back.
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
    set spef [file join $::env(CHECK_WORK) ${corner}_${mode}.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    puts "Parasitics extracted from the routing"
} else {
    source $::env(CHECK_WIRE_RC)
    estimate_parasitics -placement
    puts "Parasitics estimated from the placement, as the layout has no routing"
}

# Update timing before any property is read. After extraction the graph is not built yet, and an arrival query then crashes.
sta::find_timing

# Take each register's arrival midway between its early and its late arrival with the constraints' derates, the
# arrival that the top level balances its neighbours to
set midway {}
foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e20 || abs($late) > 1e20} continue
    dict set midway [get_full_name $pin] [expr {($early + $late) / 2}]
}

# Measure the tree without the constraints' derates, which timing adds to each path on top of the tree's own delays
unset_timing_derate
sta::find_timing

# Walk each clock from its port through buffers, inverters and clock gates
proc walk {port} {
    set tree_pins {}
    set sinks {}
    set srams {}
    set repeaters 0
    set gates 0
    set gate_pins {}
    set others {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set visited {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] $net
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
                lappend gate_pins [get_pins [$inst getName]/$pin_name]
                lappend pending [$gate_output getNet]
            } else {
                set pin [get_pins -quiet [$inst getName]/$pin_name]
                if {$pin ne "" && [get_property $pin is_register_clock] && [[$inst getMaster] isBlock]} {
                    lappend srams $pin
                } elseif {$pin ne "" && [get_property $pin is_register_clock]} {
                    lappend sinks $pin
                } else {
                    lappend others [$inst getName]/$pin_name
                }
            }
        }
    }
    list $tree_pins $sinks $srams $repeaters $gates $others [dict values $visited] $gate_pins
}

# Measure each clock
set unclocked $port_pins
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} { error "clock $name has [llength $sources] sources" }
    set port [get_full_name [lindex $sources 0]]
    lassign [walk $port] tree_pins sinks srams repeaters gates others nets gate_pins
    puts "Clock $name at $corner in $mode: [llength $sinks] flip-flop and [llength $srams] SRAM clock pins,\
        $repeaters buffers and inverters, $gates clock gates, [llength $tree_pins] tree pins"
    set other_port_pins 0
    foreach pin [concat $srams $gate_pins] {
        if {[dict exists $unclocked [get_full_name $pin]]} { incr other_port_pins }
        dict unset unclocked [get_full_name $pin]
    }
    foreach pin $sinks { dict unset unclocked [get_full_name $pin] }
    if {$other_port_pins} {
        puts "$other_port_pins SRAM or clock gate pins of $name on port paths are left out of the mean arrival"
    }
    if {[llength $others]} {
        puts "Clock $name also reaches [llength $others] other pins, such as [lindex $others 0]"
    }
    if {[llength $sinks] == 0} { error "clock $name reaches no flip-flop" }
    if {$repeaters == 0} {
        puts "FIGURE ${name}_tree_${mode}_${corner} none FAIL"
        puts "Clock $name has no tree: its port drives the clock gates and registers directly"
        incr ::faults
        continue
    }

    # Check that every net of the tree carries wire parasitics
    set bare {}
    foreach net $nets {
        set timer_net [get_nets -quiet [$net getName]]
        if {$timer_net eq ""} { error "the timer has no net [$net getName]" }
        if {[$timer_net wire_capacitance [sta::cmd_scene] max] <= 0} { lappend bare [$net getName] }
    }
    if {[llength $bare]} {
        puts "FIGURE ${name}_parasitics_${mode}_${corner} missing FAIL"
        puts "[llength $bare] of [llength $nets] nets of $name have no wire parasitics, such as [lindex $bare 0]"
        incr ::faults
        continue
    }

    # Insertion delay over the flip-flops and SRAMs, skew over the flip-flops alone
    set arrivals {}
    set missing 0
    foreach pin [concat $sinks $srams] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e20} {
            incr missing
            continue
        }
        lappend arrivals [list $arrival [get_full_name $pin] [expr {$pin in $srams}]]
    }
    if {$missing} {
        puts "FIGURE ${name}_insertion_${mode}_${corner}_ps unknown FAIL"
        puts "$missing clock pins of $name have no arrival"
        incr ::faults
    } else {
        set arrivals [lsort -real -index 0 $arrivals]
        set flops [lsearch -all -inline -index 2 $arrivals 0]
        set latest [lindex $arrivals end]
        puts "Earliest $name flip-flop [lindex $flops 0 1] at [format %.1f [lindex $flops 0 0]] ps,\
            latest [lindex $flops end 1] at [format %.1f [lindex $flops end 0]] ps"
        foreach sram [lsearch -all -inline -index 2 $arrivals 1] {
            puts "SRAM [lindex $sram 1] at [format %.1f [lindex $sram 0]] ps"
        }

        # Read each SRAM's lead over the nearest flip-flop of its clock, early arrivals both
        set leads {}
        foreach sram $srams {
            set box [[[sta::sta_to_db_inst [get_cells -of_objects $sram]] findITerm clk] getBBox]
            set nearest ""
            foreach sink $sinks {
                lassign [[sta::sta_to_db_inst [get_cells -of_objects $sink]] getLocation] x y
                set far [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
                if {$nearest eq "" || $far < $nearest_far} {
                    set nearest $sink
                    set nearest_far $far
                }
            }
            set lead [expr {[get_property $nearest arrival_min_rise] - [get_property $sram arrival_min_rise]}]
            puts [format "SRAM %s leads %s by %.1f ps" [get_full_name $sram] [get_full_name $nearest] $lead]
            lappend leads $lead
        }
        if {[llength $leads]} {
            figure ${name}_sram_lead_${mode}_${corner}_ps [tcl::mathfunc::min {*}$leads] %.1f
        }
        figure ${name}_insertion_${mode}_${corner}_ps [lindex $latest 0] %.1f "" [limit_of $name insertion]
        figure ${name}_skew_${mode}_${corner}_ps [expr {[lindex $flops end 0] - [lindex $flops 0 0]}] %.1f "" \
            [limit_of $name skew]
    }

    # Slew at every pin of the tree, and at the clock pins of its flip-flops, SRAMs and clock gates
    set worst ""
    foreach iterm $tree_pins {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} { error "the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$worst eq "" || $slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
    }
    set worst_sink ""
    foreach pin [concat $sinks $srams $gate_pins] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$worst_sink eq "" || $slew > [lindex $worst_sink 0]} { set worst_sink [list $slew [get_full_name $pin]] }
    }
    puts "Worst $name tree slew at [lindex $worst 1], at a clock pin [lindex $worst_sink 1]"
    foreach figure_name {tree_slew sink_slew} worst_pin [list $worst $worst_sink] {
        set limit [limit_of $name [lindex [split $figure_name _] 0]_slew]
        if {[dict exists $clock_path_limits $name]} {
            set path_limit [dict get $clock_path_limits $name]
            set limit [expr {$limit eq "" ? $path_limit : min($limit, $path_limit)}]
        }
        figure ${name}_${figure_name}_${mode}_${corner}_ps [lindex $worst_pin 0] %.1f "" $limit
    }

    # Mean arrival at the port registers, and over every flip-flop of the clock
    set port_arrivals {}
    set flop_arrivals {}
    set missing 0
    foreach pin $sinks {
        set pin_name [get_full_name $pin]
        if {![dict exists $midway $pin_name]} {
            incr missing
            continue
        }
        set arrival [dict get $midway $pin_name]
        lappend flop_arrivals $arrival
        if {[dict exists $port_pins $pin_name]} { lappend port_arrivals [list $arrival $pin_name] }
    }
    if {$missing || [llength $port_arrivals] == 0} {
        puts "FIGURE ${name}_arrival_${mode}_${corner}_ps unknown FAIL"
        puts "$missing flip-flops of $name have no arrival, and [llength $port_arrivals] port registers have one"
        incr ::faults
        continue
    }
    set port_arrivals [lsort -real -index 0 $port_arrivals]
    set mean [expr {[tcl::mathop::+ {*}[lmap item $port_arrivals { lindex $item 0 }]] / [llength $port_arrivals]}]
    puts [format "Mean %s arrival over %d port registers %.1f ps, earliest %s at %.1f ps, latest %s at %.1f ps" \
        $name [llength $port_arrivals] $mean [lindex $port_arrivals 0 1] [lindex $port_arrivals 0 0] \
        [lindex $port_arrivals end 1] [lindex $port_arrivals end 0]]
    set centre [limit_of $name arrival]
    if {$centre eq ""} {
        figure ${name}_arrival_${mode}_${corner}_ps $mean %.1f
    } else {
        figure ${name}_arrival_${mode}_${corner}_ps $mean %.1f [expr {$centre - $arrival_window}] \
            [expr {$centre + $arrival_window}]
    }
    set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
    figure ${name}_flop_arrival_${mode}_${corner}_ps $flop_mean %.1f
}

# Every port register must hang on one of the trees
if {[dict size $unclocked]} {
    puts "FIGURE port_registers_${mode}_${corner} unclocked FAIL"
    puts "[dict size $unclocked] port registers are on no clock tree, such as [lindex [dict keys $unclocked] 0]"
    incr ::faults
}

if {$::faults} { error "$::faults clock figures over their limits or not measured" }
puts "CHECK clock_tree_${mode}_${corner} PASS"
