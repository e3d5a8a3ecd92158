# Clock tree

source $::env(FLOW_DIR)/open_corners.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement

# Take the SRAM clock pins off the clock net, and note the flip-flops that share that net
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
puts "SRAM clock pins taken off: [llength $srams]"

# Define the trunk rule, double spacing
create_ndr -name clock_trunk -spacing *2

# Build both trees from LVT buffers
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -apply_ndr none {*}$::env(CTS_ARGS)
report_cts

# Hang each SRAM on the register tree, beside the leaf of the nearest flip-flop that shared its clock. The SRAM
# gets a copy of that leaf's buffer on the same parent net, because its 25 fF clock pin on the leaf net itself
# would slow the leaf's edge and delay its flip-flops.
set sram_index 0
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
    set leaf [[$best findITerm CLK] getNet]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buffer_$sram_index"]
    set net [odb::dbNet_create $block "sram_clock_$sram_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [$leaf_buffer getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "SRAM %s beside %s, %.1f um from %s" [$inst getName] [$leaf getName] [expr {$best_far / 1000.0}] \
        [$best getName]]
    incr sram_index
}
global_connect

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

# Read the constraints again, so that port budgets follow the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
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
