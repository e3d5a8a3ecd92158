# Port arcs as the timer sees them

# Convert the timer's seconds to ps
proc in_ps {seconds} { expr {1e12 * $seconds} }

proc path_start {end} { [[$end path] start_path] pin }

# Return the time from the start of an end's path to the end. Arrivals on the path leave out the cycle
# offset between launch and capture clocks, which the end's own arrival holds.
proc path_delay_of {end} {
    set path [$end path]
    in_ps [expr {[$path arrival] - [[$path start_path] arrival]}]
}

# Return the input's setup or hold time at the block's clock pin. The clock tree delay and the library check
# both count, as in a Liberty check arc, and the clock uncertainty does not. The tree delay is taken from
# the capture clock's own path, because the timer's figure for it holds the cycle offset between two clocks.
proc check_value {end role} {
    set delay [path_delay_of $end]
    set clock_path [$end target_clk_path]
    set tree [in_ps [expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}]]
    set margin [in_ps [$end margin]]
    if {$role eq "setup"} { return [expr {$delay - $tree + $margin}] }
    return [expr {$tree - $delay + $margin}]
}

# Return the end with the largest value among those that the filter takes, or nothing. The timer lists
# ends by slack, and the port delays count from a reference register, so clock reconvergence credit
# against that register can rank a later arrival or a larger check below a smaller one.
proc largest_end {ends filter value} {
    set best ""
    foreach end $ends {
        if {![apply $filter $end]} continue
        set this [apply $value $end]
        if {$best eq "" || $this > $largest} {
            set best $end
            set largest $this
        }
    }
    return $best
}

# Return an output's arrival, negated for the shortest paths so that the earliest ranks first
proc output_arrival {end side} {
    set arrival [in_ps [[$end path] arrival]]
    if {$side eq "min"} { return [expr {-$arrival}] }
    return $arrival
}

proc write_row {out fields} {
    upvar count count
    puts $out [join $fields \t]
    incr count
}

# Find the worst arc of each kind at every port, by clock and transition, and write them as a table.
# Without with_outputs the table holds the input ports' arcs alone.
proc write_port_arcs {file {with_outputs 1}} {
    set out [open $file w]
    puts $out "port\trole\tclock\tedge\tps\tend"
    set inputs [lsort [lmap port [all_inputs -no_clocks] { get_name $port }]]
    set outputs [expr {$with_outputs ? [lsort [lmap port [all_outputs] { get_name $port }]] : {}}]
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    set count 0
    set depth {-group_path_count 4 -endpoint_path_count 1}

    # Write input checks at registers and macros
    foreach port $inputs {
        foreach edge {rise fall} {
            foreach clock $clocks {
                foreach {side role} {max setup min hold} {
                    set ends [sta::find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
                        -path_delay $side {*}$depth]
                    set end [largest_end $ends {{end} { expr {![$end is_output_delay]} }} \
                        [list {end} "check_value \$end $role"]]
                    if {$end eq ""} continue
                    write_row $out [list $port $role $clock $edge [format %.2f [check_value $end $role]] \
                        [get_full_name [$end pin]]]
                }
            }

            # Write the longest path through the block from input to output. Only the reset ports have such
            # paths, and their hold is cut by the constraints, so the shortest is left out.
            set ends [sta::find_timing_paths -${edge}_from [get_ports $port] -to [all_outputs] -path_delay max {*}$depth]
            set end [largest_end $ends {{end} { $end is_output_delay }} {{end} { path_delay_of $end }}]
            if {$end ne ""} {
                write_row $out [list $port max_through - $edge [format %.2f [path_delay_of $end]] [get_full_name [$end pin]]]
            }
        }
    }

    # Write clock to output delays, from the launching clock's edge. Paths from an input are left to the
    # through arcs.
    foreach port $outputs {
        foreach edge {rise fall} {
            foreach clock $clocks {
                foreach side {max min} {
                    set ends [sta::find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] \
                        -path_delay $side -group_path_count 10 -endpoint_path_count 10 -unique_paths_to_endpoint]
                    set end [largest_end $ends {{end} { expr {![[path_start $end] is_top_level_port]} }} \
                        [list {end} "output_arrival \$end $side"]]
                    if {$end eq ""} continue
                    write_row $out [list $port ${side}_out $clock $edge [format %.2f [in_ps [[$end path] arrival]]] $port]
                }
            }
        }
    }
    close $out
    puts "Wrote $count port arcs to $file"
}
