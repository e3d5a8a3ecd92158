# Port timing of the flat block

set_thread_count $::env(THREADS)
foreach lef $::env(VIEW_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_verilog $::env(VIEW_NETLIST)
link_design $::env(TOP)
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints as the views were written, without the port driver
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Drop the bounds that start at ports or clocks. The timing model times each input against each clock as an
# ordinary path, because Liberty holds no bound that ignores clock latency, and the written constraints carry
# the bounds to the top.
unset_path_exceptions -setup -from [all_inputs]
unset_path_exceptions -setup -from [all_clocks]

source $::env(FLOW_DIR)/handoff_arcs.tcl
write_port_arcs $::env(VIEW_ARCS)
