# Route of an ECO's touched nets around held wiring

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

# Read the edited layout, every untouched net held as special wiring
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route the nets that are left
global_route
detailed_route -no_timing -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1
write_def $::env(STAGE_OUT)
