# Clock tree

source $::env(FLOW_DIR)/open_corners.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement

# Take the SRAM clock pins off the clock net, and note the flip-flops that share that net. A derivative whose
# SRAMs have clock gates of their own takes the gates off instead, by its own step.
if {$sram_tree_step ne ""} {
    source $::env(FLOW_DIR)/$sram_tree_step
    set srams [take_off_gated_srams $block]
} else {
    set srams {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        set flops {}
        foreach iterm [$net getITerms] {
            if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { lappend flops [$iterm getInst] }
        }
        if {![llength $flops]} { error "cts: no flip-flop shares the clock of [$inst getName]" }
        $pin disconnect
        lappend srams [list $inst $flops]
    }
}
puts "SRAM clock pins taken off: [llength $srams]"

# Define the trunk rule, double spacing
create_ndr -name clock_trunk -spacing *2

# Build both trees from SLVT buffers
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root BUFx16f_ASAP7_75t_SL
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -apply_ndr none {*}$::env(CTS_ARGS) {*}$cts_options
report_cts

# Move each clock's root buffer beside its port. The tree builder places the root of a small tree amid its
# loads, and on cfg_clk that left a 31 um port net for the top level's driver, with a 46 ps edge at the root.
set core [$block getCoreArea]
foreach clock [all_clocks] {
    set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    set loads [lmap iterm [[$port getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} { error "cts: port [$port getName] drives [llength $loads] pins, not its root buffer alone" }
    set root [[lindex $loads 0] getInst]
    set master [$root getMaster]
    set pin [$port getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$root getLocation] old_x old_y
    $root setLocation $x $y
    puts [format "Root %s of %s moved %.1f um to its port" [$root getName] [$port getName] \
        [expr {(abs($x - $old_x) + abs($y - $old_y)) / 1000.0}]]
}

# Stitch the scan chains again along the built trees
source $::env(FLOW_DIR)/scan_restitch.tcl

# Time the built trees with the constraints read again, so that port budgets follow their mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give each leaf buffer that clocks a port register at least the size PORT_LEAF_BUFFER, where the grade sets one.
# The top level balances its neighbours to the mean arrival at the port registers, and in the 1.25 GHz grade the
# tree builder gave the 112 port registers behind the stream and output clock gates BUFx4 leaves, which put that
# mean 7 ps later than release 1.0's at SS. A port register is one that an input port other than a clock, a
# reset or a test enable reaches, or that reaches an output port.
if {[info exists ::env(PORT_LEAF_BUFFER)] && $::env(PORT_LEAF_BUFFER) ne ""} {
    set port_leaf [[ord::get_db] findMaster $::env(PORT_LEAF_BUFFER)]
    if {$port_leaf eq "NULL"} { error "cts: no cell $::env(PORT_LEAF_BUFFER)" }
    set port_rank [lsearch -exact $clock_buffers $::env(PORT_LEAF_BUFFER)]
    if {$port_rank < 0} { error "cts: $::env(PORT_LEAF_BUFFER) is not one of the tree's buffers" }
    # The test enables reach every flip-flop here, where the flow leaves them free, so they are skipped too.
    set skipped_ports {rst_n cfg_rst_n scan_en test_mode}
    foreach clock [all_clocks] { lappend skipped_ports [get_full_name [lindex [get_property $clock sources] 0]] }
    set port_flops {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in $skipped_ports} continue
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {[sta::object_type $pin] ne "Pin"} continue
            dict set port_flops [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
        }
    }
    foreach port [all_outputs] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {[sta::object_type $pin] ne "Pin"} continue
            dict set port_flops [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
        }
    }
    set resized 0
    set port_regs 0
    foreach inst [dict keys $port_flops] {
        if {$inst eq "NULL"} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        incr port_regs
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        set rank [lsearch -exact $clock_buffers [[$leaf getMaster] getName]]
        if {$rank < 0 || $rank >= $port_rank} continue
        $leaf swapMaster $port_leaf
        incr resized
    }
    puts "Leaf buffers of port registers raised to $::env(PORT_LEAF_BUFFER): $resized, for $port_regs port registers"
    estimate_parasitics -placement
}

# Buffer each clock gate whose output edge is slower than the tree slew limit at SS. The gates are x1 cells, kept
# from resizing, and the tree builder can leave one driving a long net, such as two leaf buffers 12 um apart.
set gate_index 0
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set slew 0
    foreach iterm $loads {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$slew <= $gate_slew_limit} continue

    # Place the buffer beside the gate and move the gate's loads onto it
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_buffer] "clock_gate_buffer_$gate_index"]
    set buffered [odb::dbNet_create $block "clock_gate_net_$gate_index"]
    $buffered setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "Clock gate %s drove %d loads with a %.1f ps edge, now through %s" [$inst getName] [llength $loads] \
        $slew [$buffer getName]]
    incr gate_index
}
global_connect
estimate_parasitics -placement

# Hang each SRAM on the register tree through a buffer of its own beside its clock pin. An SRAM holds its
# inputs 50 ps after its clock, so it is clocked that much ahead of the flip-flop nearest to it that shared
# its clock: the buffer moves up the branch of that flip-flop, staying below any clock gate and the root's
# own net, until the SRAM's early arrival at FF is ahead by the advance, or until the next net up has no
# load within the stub length of the buffer, since a long stub slows the edge of every branch below that
# net. Hold repair covers what an SRAM then lacks. Setup into the SRAM has several hundred ps to spare.
set sram_advance 50
# Longest stub that an SRAM's buffer may add to a net of the tree, in um
set sram_stub 30
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_index 0
set sram_taps {}
if {$sram_tree_step ne ""} {
    set sram_taps [hang_gated_srams $block $srams]
} else {
    foreach entry $srams {
        lassign $entry inst flops
        set pin [$inst findITerm clk]
        set box [$pin getBBox]
        set best ""
        foreach flop $flops {
            lassign [$flop getLocation] x y
            set far [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
            if {$best eq "" || $far < $best_far} {
                set best $flop
                set best_far $far
            }
        }
        set target [expr {[get_property [get_pins [$best getName]/CLK] arrival_min_rise] - $sram_advance}]

        # Collect the nets above the flip-flop's leaf that a tree buffer drives, below the root's own net and the
        # nets that it drives, whose loads span the die
        set branch {}
        set net [[$best findITerm CLK] getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
            set parent_driver [$net getFirstOutput]
            if {$parent_driver eq "NULL" || ![regexp {^BUF} [[[$parent_driver getInst] getMaster] getName]]} break
            set grand_driver [[[[$parent_driver getInst] findITerm A] getNet] getFirstOutput]
            if {$grand_driver eq "NULL"} break
            # Keep off the nets that the root's net drives too. Each spans half the die, and four or five SRAM
            # buffers hung on one of them slowed its far end to 64 ps at SS.
            set grand [$grand_driver getInst]
            if {[regexp {^BUF} [[$grand getMaster] getName]] && [[[$grand findITerm A] getNet] getFirstOutput] eq "NULL"} break
            lappend branch $net
        }
        if {![llength $branch]} { error "cts: the clock of [$inst getName] has no tree above [$best getName]" }

        # Place the SRAM's buffer beside its clock pin, and climb until the SRAM is early enough
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "sram_clock_buffer_$sram_index"]
        set net [odb::dbNet_create $block "sram_clock_$sram_index"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $pin connect $net
        set macro [$inst getBBox]
        if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
            $buffer setLocation [expr {[$macro xMin] - 2160}] [$box yMin]
        } else {
            $buffer setLocation [expr {[$macro xMax] + 1080}] [$box yMin]
        }
        $buffer setPlacementStatus PLACED
        lassign [$buffer getLocation] buffer_x buffer_y
        set level 0
        set chosen ""
        foreach parent $branch {
            set stub ""
            foreach iterm [$parent getITerms] {
                if {[$iterm getInst] eq $buffer} continue
                lassign [[$iterm getInst] getLocation] x y
                set far [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
                if {$stub eq "" || $far < $stub} { set stub $far }
            }
            if {$chosen ne "" && $stub > $sram_stub * 1000} break
            [$buffer findITerm A] connect $parent
            estimate_parasitics -placement
            set arrival [get_property [get_pins [$inst getName]/clk] arrival_min_rise]
            set chosen $parent
            incr level
            if {$arrival <= $target} break
            [$buffer findITerm A] disconnect
        }
        if {[[$buffer findITerm A] getNet] eq "NULL"} {
            [$buffer findITerm A] connect $chosen
            estimate_parasitics -placement
            set arrival [get_property [get_pins [$inst getName]/clk] arrival_min_rise]
        }
        puts [format "SRAM %s clocked %d levels above the leaf of %s: %.1f ps, %.1f ps ahead of it at FF" \
            [$inst getName] $level [$best getName] $arrival [expr {$target + $sram_advance - $arrival}]]
        dict set sram_taps [[$buffer findITerm A] getNet] 1
        incr sram_index
    }
}

# Give each tree buffer that now drives an SRAM's way too the strongest size, to keep the edges below it sharp
foreach tap [dict keys $sram_taps] {
    set driver [[$tap getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ne $clock_root} {
        $driver swapMaster [[ord::get_db] findMaster $clock_root]
        puts "Tree buffer [$driver getName] now $clock_root for its SRAM load"
    }
}
global_connect
estimate_parasitics -placement

# Give the trunk nets, those that drive only tree buffers, the double-spaced rule
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    set driven 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr driven
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
    }
    if {$leaf || !$driven} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
}
puts "Trunk nets with the double-spaced rule: $trunks"

# Report the trees before repair
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners with a margin for extraction
repair_design
repair_timing -setup
repair_hold $hold_margin

# Legalize the tree, the SRAM clock buffers and the repairs
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing, tree and area
report_clock_skew
report_clock_latency
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1 -digits 1
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1
}
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_design_area
report_slvt_share $block

# Save, with the netlist
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
