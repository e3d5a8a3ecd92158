# Global route

source $::env(FLOW_DIR)/open_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)

# Route M2 to M7 with a quarter of each layer's tracks held back for the detailed router
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the routed wires, then legalize and update the routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

# Report timing and area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 1
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 1
}
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $reports/global_route_setup.rpt
report_clock_skew
report_design_area

# Save, with the netlist
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
