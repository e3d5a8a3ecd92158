# Short setup checks in the timing model, smallest case

set_thread_count $::env(THREADS)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
unset_path_exceptions -setup -from [all_inputs]
unset_path_exceptions -setup -from [all_clocks]
source $::env(FLOW_DIR)/handoff_arcs.tcl

set port $::env(REPRO_PORT)
set gate $::env(REPRO_GATE)
set report [open $::env(REPRO_OUT) w]
proc say {text} {
    puts $::report $text
    puts $text
}

# Return the setup check at the port's zero-slew corner of a written model, by input edge
proc model_setup {file port} {
    set text [read [set channel [open $file]]]
    close $channel
    set start [string first "pin(\"$port\")" $text]
    set start [string first "timing_type : setup_rising" $text $start]
    set found {}
    foreach edge {rise fall} {
        set at [string first "${edge}_constraint" $text $start]
        regexp -start $at {values\("\s*([-0-9.]+)} $text -> value
        lappend found $edge $value
    }
    return $found
}

# Return a setup check's terms as the view check counts them: data delay, less the capture clock's tree
# delay, plus the library check
proc terms {end} {
    set clock_path [$end target_clk_path]
    set tree [in_ps [expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}]]
    format "data %7.2f  tree %7.2f  library %6.2f  check %6.2f  %s" [path_delay_of $end] $tree \
        [in_ps [$end margin]] [check_value $end setup] [get_full_name [$end pin]]
}

proc report_case {title} {
    global port gate
    say "== $title"
    foreach edge {rise fall} {
        set ends [sta::find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks clk] -path_delay max \
            -group_path_count 3 -endpoint_path_count 1]
        foreach end $ends { say "timer   $port $edge  [terms $end]" }
        set ends [sta::find_timing_paths -${edge}_from [get_ports $port] -to [get_pins $gate/ENA] -path_delay max]
        foreach end $ends { say "gate    $port $edge  [terms $end]" }
    }
    set model $::env(REPRO_DIR)/[string map {" " _ "," ""} $title].lib
    write_timing_model -library_name repro -cell_name $::env(TOP) $model
    dict for {edge value} [model_setup $model $port] { say "model   $port $edge  setup $value" }
}

# Compare the timer and the model with the mode's derates
say "Written by flow/handoff_repro.tcl (make handoff-repro): setup of $port, timer against timing model"
say "Layout $::env(VIEW_DB), constraints $::env(VIEW_SDC), clk period $::env(CLK_PERIOD) ps"
report_case "mode derates"

# Cut every arc between the two outputs of a full adder, which the model leaves out of its longest paths
say "Full adders in the block: [llength [get_cells -hierarchical -filter {ref_name =~ FAx1_*}]]"
set_disable_timing -from CON -to SN [get_lib_cells */FAx1_*]
report_case "full adder CON to SN cut"
unset_disable_timing -from CON -to SN [get_lib_cells */FAx1_*]

# Take the early derate off the clock paths, as a writer that left it out of the gate's clock would
set_timing_derate -early 1.0 -clock -cell_delay
set_timing_derate -early 1.0 -clock -net_delay
report_case "early clock derate 1.0"
close $report
