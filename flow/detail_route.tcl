# Detailed route

source $::env(FLOW_DIR)/open_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)

# Route on the global routes of the last stage
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Mend antennas where the technology has rules, and route the mended nets again
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Antenna violations: $antennas"
if {$antennas > 0} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $reports/antenna.rpt]
    puts "Antenna violations after repair: $antennas"
}

# Save before any extraction
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
