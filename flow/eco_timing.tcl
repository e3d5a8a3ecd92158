# Timing of an ECO's new paths

source $::env(FLOW_DIR)/open_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set mode $::env(MODE)
set out $::env(REPORTS)/eco_timing_$mode.rpt

# Extract the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORTS)/eco_$mode.spef
read_spef $::env(REPORTS)/eco_$mode.spef

# Collect the patch's nets and the registers that they feed
set patch_nets [get_nets $::env(ECO_NET_PATTERN)]
if {![llength $patch_nets]} { error "eco_timing: no net matches $::env(ECO_NET_PATTERN)" }
set ends {}
foreach net $patch_nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "D"} { lappend ends $pin }
    }
}
puts "eco_timing: [llength $patch_nets] patch nets, [llength $ends] register inputs"

# Report the paths through the patch at each corner, then the whole design
set file [open $out w]
puts $file "Mode $mode"
close $file
foreach corner {slow fast} {
    foreach delay {max min} {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        puts "Corner $corner, $check, paths through the patch"
        set file [open $out a]
        puts $file "\nCorner $corner, $check: paths through the patch, then those to its register inputs"
        close $file
        report_checks -through $patch_nets -path_delay $delay -scenes $corner -group_path_count 1 -digits 1
        report_checks -through $patch_nets -path_delay $delay -scenes $corner -format end -group_path_count 50 \
            -endpoint_path_count 1 -digits 1 >> $out
        report_checks -to $ends -path_delay $delay -scenes $corner -format end -group_path_count 50 \
            -endpoint_path_count 1 -digits 1 >> $out
        report_checks -through $patch_nets -path_delay $delay -scenes $corner -group_path_count 3 -digits 1 \
            -fields {slew capacitance fanout} >> $out
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -violators -max_slew -max_capacitance -max_fanout
