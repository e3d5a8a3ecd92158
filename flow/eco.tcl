# Timing repair on the routed design

source $::env(FLOW_DIR)/open_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)

# Read sign-off's parasitics for each corner where given, else extract the routed wires afresh. Given files
# must come from this same routed layout.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach {corner name} {slow SS fast FF} {
        read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) $name.spef]
    }
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(STAGE_OUT).spef
    read_spef $::env(STAGE_OUT).spef
}
# Give the scan inputs of clk more hold than the constraints ask. Their delays count from a register near the
# mean clock arrival, which sign-off's parasitics put up to 7 ps from this extraction's, and a chain head beside
# its pin has no data path to spare: one missed hold at FF by 2.4 ps at sign-off after passing here with 4 ps.
set scan_hold_margin 8
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$::core_side -min [expr {-$scan_hold_margin}] $scan_inputs

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set slew_before [sta::max_slew_violation_count]
set load_before [sta::max_capacitance_violation_count]
puts [format "Before the repair: setup %.1f ps, hold %.1f ps, %d slew and %d load violations" \
    $setup_before $hold_before $slew_before $load_before]

# Pass a design that meets timing and the electrical limits on unchanged
if {$setup_before >= 0 && $hold_before >= $hold_margin && $slew_before == 0 && $load_before == 0} {
    puts "Nothing to repair"
    write_db $::env(STAGE_OUT).odb
    write_def $::env(STAGE_OUT).def
    write_verilog $::env(STAGE_OUT).v
    exit
}

# Note each cell's master and place, to find the nets that the repair touches
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew and load, setup, then hold, with any fillers taken out to make room
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup
repair_hold $hold_margin

# Hold cells can end on long wires, such as the write data shared by two map banks, so mend slew and load once more
repair_design -slew_margin $eco_slew_margin
puts [format "After the repair: %d slew and %d load violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Take the wires off every net whose pins were added, resized or moved, and route those nets again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Nets routed again: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts "Antenna violations: $antennas"

# Save before any extraction
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
