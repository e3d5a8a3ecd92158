# Final database and timing

source $::env(FLOW_DIR)/open_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)

# Save first, because extraction drops the router's patches
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v

# Check the placement and the antenna rules
check_placement -verbose
check_antennas -report_file $reports/final_antenna.rpt

# Extract the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef

# Report timing at each corner
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 10 -digits 1 > $reports/final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -format end -group_path_count 10 -digits 1 > $reports/final_hold_$corner.rpt
    puts "Corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1 -digits 1
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/final_hold_paths.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/final_limits.rpt

# Report the clock tree
report_clock_skew
report_clock_latency

# Report area and threshold mix
report_design_area
report_slvt_share $block
