# Failing setup endpoints at the slow corner

source $::env(FLOW_DIR)/open_corners.tcl

# Hold the test pins as sign-off's functional mode does
unset ::free_test_pins

# Time with the tree as built where the layout has one
if {$::env(ENDPOINTS_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(ENDPOINTS_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Read the given parasitics, or estimate them from the placement or the global routes
switch $::env(ENDPOINTS_WIRES) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default { read_spef -corner slow $::env(ENDPOINTS_WIRES) }
}

# Write the worst path to each failing endpoint
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set table [open $::env(ENDPOINTS_OUT) w]
puts $table "slack_ps\tstartpoint\tendpoint"
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $table [format "%.1f\t%s\t%s" [get_property $path slack] $start $end]
}
close $table
puts "Failing endpoints: [llength $paths], written to $::env(ENDPOINTS_OUT)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
