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

write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(TOP) $::env(VIEW_OUT)
