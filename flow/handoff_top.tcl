# Block views read at a top level

read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIB)
read_verilog $::env(VIEW_WRAPPER)
link_design $::env(VIEW_TOP)

# Take the clocks and the design-wide derates of the mode's written constraints. The views hold the derates
# in their checks but not in their delays, so a top without them reads every output 5% early.
set sdc [open $::env(VIEW_SDC)]
foreach line [split [read $sdc] \n] {
    if {[string match "create_clock *" $line]} { eval $line }
    if {[string match "set_timing_derate *" $line] && ![string match {*\[get_*} $line]} { eval $line }
}
close $sdc
if {![llength [all_clocks]]} { error "no clock in $::env(VIEW_SDC)" }
# Propagate the clocks as a top does after its tree. With ideal clocks the timer moves every check of the
# block by the block's own tree delay (its min and max clock tree path arcs).
set_propagated_clock [all_clocks]

# Time every port against every clock, from and to the top's edge
set data_inputs [all_inputs -no_clocks]
set add {}
foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock {*}$add $data_inputs
    set_output_delay 0 -clock $clock {*}$add [all_outputs]
    set add -add_delay
}
set_load 10 [all_outputs]

source $::env(FLOW_DIR)/handoff_arcs.tcl
write_port_arcs $::env(VIEW_ARCS)
