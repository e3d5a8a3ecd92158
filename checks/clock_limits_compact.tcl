# Clock tree limits, compact derivative

# A new base is built ECO-ready: every clock figure that the specification limits must lie 5% inside its limit
# at every corner and mode, so that later metal near a clock net cannot tip it over. The rows are the 1.0 GHz
# block's less that margin. The derivative's arrivals are its own, so they are printed without a window.
source [file join [file dirname [info script]] clock_limits.tcl]
set clock_margin_pct 5
set margined {}
foreach {limit_clock limit_figure limit_corner limit_mode limit_value} $clock_limits {
    if {$limit_figure eq "arrival"} {
        set limit_value -
    } elseif {$limit_value ne "-"} {
        set limit_value [format %g [expr {$limit_value * (100 - $clock_margin_pct) / 100.0}]]
    }
    lappend margined $limit_clock $limit_figure $limit_corner $limit_mode $limit_value
}
set clock_limits $margined
