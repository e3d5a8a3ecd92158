# SRAM paths of a layout

source $::env(FLOW_DIR)/open_corners.tcl
read_sdc $::env(SDC)
if {$::env(SRAM_PATHS_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Report the worst slack of a group of paths at one corner
proc worst {label scene kind args} {
    set paths [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1 {*}$args]
    if {![llength $paths]} { error "sram_paths: no $kind path for $label" }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "SRAM PATH %-44s %-5s %-5s %7.1f ps  %s" $label $scene $kind $slack \
        [get_full_name [get_property [lindex $paths 0] endpoint]]]
}

# Map read, update and write-back, and the SRAM inputs
set map [get_cells {u_map.u_bank*.u_sram}]
set srams [get_cells {u_capture.u_bank*.u_sram u_map.u_bank*.u_sram u_ref.u_bank*.u_sram}]
if {[llength $map] != 4 || [llength $srams] != 10} { error "sram_paths: [llength $map] map and [llength $srams] SRAMs" }
worst "map read into its registers" slow max -from $map
worst "map write-back into the map banks" slow max -to $map
worst "every SRAM input" slow max -to $srams
worst "every SRAM input" fast min -to $srams
set short 0
foreach path [find_timing_paths -path_delay min -scenes fast -to $srams -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
    incr short
}
puts "SRAM PATH inputs with less than $hold_margin ps of hold at FF: $short"
