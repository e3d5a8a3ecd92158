# Final database of an ECO from its spliced DEF

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)
set reports $::env(REPORTS)

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(STAGE_IN)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Give the spares back the status and dont_touch that the DEF does not carry, as the spare islands were made
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    if {[[$inst getMaster] getName] ne $scan_cell} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 1 }
}

# Check wiring, placement, rules and antennas of the whole layout
set faults [check_wiring]
puts "Wiring faults: $faults"
check_placement -verbose
detailed_route -check_only -output_drc $reports/eco_final_drc.rpt
set stream [open $reports/eco_final_drc.rpt]
set violations [regexp -all {violation type:} [read $stream]]
close $stream
puts "Rule violations: $violations"
set antennas [check_antennas -report_file $reports/eco_final_antenna.rpt]
puts "Antenna violations: $antennas"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
if {$faults > 0} { error "eco_final: $faults wiring faults" }
if {$violations > 0} { error "eco_final: $violations rule violations in $reports/eco_final_drc.rpt" }
