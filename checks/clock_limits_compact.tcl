# Clock tree limits, compact derivative

# A new base is built ECO-ready: every clock figure that the specification limits must lie 5% inside its limit
# at every corner and mode, so that later metal near a clock net cannot tip it over. The rows are the 1.0 GHz
# block's less that margin. The derivative's arrivals are its own, so they are printed without a window.
source [file join [file dirname [info script]] clock_limits.tcl]
set clock_margin_pct 5
set margined {}
foreach {name figure corner mode value} $clock_limits {
    if {$figure eq "arrival"} {
        set value -
    } elseif {$value ne "-"} {
        set value [format %g [expr {$value * (100 - $clock_margin_pct) / 100.0}]]
    }
    lappend margined $name $figure $corner $mode $value
}
set clock_limits $margined
