# Timing view of one mode at one corner

set_thread_count $::env(THREADS)

# Load this corner alone. With several loaded, a view can take another corner's delays.
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints without the port driver, which the top replaces by its own
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(TOP) $::env(VIEW_MODEL)

# Measure every input's setup and hold with the timer, as the model times them, at each port slew in
# VIEW_SLEWS. The model writer leaves out the longest input paths that pass a full adder's arc from CON to
# SN, and it times each input's wire at zero slew, where the timer's late wire delay grows by about 0.3 of
# the wire's Elmore delay at a ramp. So its setup checks can fall short of the timer's, by up to 0.65 ps on
# the compact derivative's longest input wires, and raise_checks.py lifts them to these figures.
unset_path_exceptions -setup -from [all_inputs]
unset_path_exceptions -setup -from [all_clocks]
source $::env(FLOW_DIR)/handoff_arcs.tcl
foreach slew $::env(VIEW_SLEWS) {
    set_input_transition $slew [all_inputs]
    write_port_arcs $::env(VIEW_CHECKS)_$slew.tsv 0
}
