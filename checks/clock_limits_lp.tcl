# Clock tree limits, low-power drop-in

# A new base is built ECO-ready: insertion delay, skew and the slews lie 5% inside the specification's limits at
# every corner and mode. The mean arrivals at the port registers keep the drop-in windows of the 1.0 GHz block,
# 3 ps inside each end, since 5% of the arrival itself would leave no window at all.
source [file join [file dirname [info script]] clock_limits.tcl]
set clock_margin_pct 5
set arrival_window [expr {$arrival_window - 3}]
set margined {}
foreach {limit_clock limit_figure limit_corner limit_mode limit_value} $clock_limits {
    if {$limit_figure ne "arrival" && $limit_value ne "-"} {
        set limit_value [format %g [expr {$limit_value * (100 - $clock_margin_pct) / 100.0}]]
    }
    lappend margined $limit_clock $limit_figure $limit_corner $limit_mode $limit_value
}
set clock_limits $margined
