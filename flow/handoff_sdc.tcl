# Constraints of one mode as the top reads them

set_thread_count $::env(THREADS)

# Load all three corners, so that each port's reference register is the one nearest the mean at every corner
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib $::env(${corner}_LIBS) { read_liberty -corner $corner $lib }
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Read the committed constraints with the tree built, then write them with every value worked out
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 6 $::env(VIEW_OUT)
