# SSB tracker, functional mode

# Core clock period of the speed grade, 1000 ps unless the build or sign-off names another
if {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
} else {
    set clk_period 1000
}
set west_budget 400
set report_budget 500
set cfg_budget 4500

# The flow sets free_test_pins before it reads this file and leaves both test pins free, because OpenSTA
# passes no edge through a clock gate whose enable is held, so shift-mode hold would go unrepaired.
if {![info exists ::free_test_pins]} {
    # Functional mode holds both test pins low
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source [file join [file dirname [info script]] ssb_tracker.sdc]

# With the test pins free, test_mode reaches every handshake output through the reset bypasses, from a port
# timed on clk. Bound it like the reset, one core period inside the block. Sign-off holds test_mode, so only the
# flow sees these paths.
if {[info exists ::free_test_pins]} {
    set_max_delay [expr {$clk_period + $cfg_budget}] -ignore_clock_latency -from [get_ports test_mode] -to [get_ports cfg_ack]
    set_max_delay [expr {$clk_period + $west_budget}] -ignore_clock_latency -from [get_ports test_mode] \
        -to [get_ports {s_axis_tready dfe_valid}]
    set_max_delay [expr {$clk_period + $report_budget}] -ignore_clock_latency -from [get_ports test_mode] \
        -to [get_ports m_axis_tvalid]
}
