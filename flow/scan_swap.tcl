# Scan flip-flop swap

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/netlist.tcl

# Keep the reset synchronizers plain. Their first stages are the flip-flops that a reset port reaches
# through buffers and inverters alone.
set synchronizer {}
foreach port $reset_ports {
    foreach load [plain_loads [[$block findBTerm $port] getNet]] {
        set first [$load getInst]
        if {[[$first getMaster] getName] ne $plain_flop || [[$load getMTerm] getName] ne "D"} continue
        set second [sole_follower $first]
        if {$second eq ""} { error "scan_swap: reset stage [$first getName] feeds no single second stage" }
        dict set synchronizer [$first getName] $port
        dict set synchronizer [$second getName] $port
    }
}
dict for {name port} $synchronizer { puts "Reset synchronizer stage of $port: $name" }
if {[dict size $synchronizer] != 2 * [llength $reset_synchronizers]} {
    error "scan_swap: [dict size $synchronizer] reset synchronizer stages found, expected [expr {2 * [llength $reset_synchronizers]}]"
}

# Swap every flip-flop but the reset synchronizers' for its scan twin, under the same name.
# The scan enable goes on now, so placement sees its load; the scan inputs wait for the stitch.
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $synchronizer [$inst getName]]} {
        incr kept
        continue
    }
    if {$master ne $plain_flop} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { error "scan_swap: [$inst getName] is a $master, which has no scan twin" }
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { lappend pins $pin $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "Swapped $swapped flip-flops to $scan_cell, kept $kept reset synchronizer stages"
if {$swapped == 0} { error "scan_swap: no flip-flop was swapped" }

# Starting utilization of the scan-inserted netlist
report_design_area

# Save
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
