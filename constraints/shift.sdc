# SSB tracker, scan shift mode

set clk_period 10000
set west_budget 2000
set report_budget 2000
set cfg_budget 2000

# Shift mode enables the scan path and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] ssb_tracker.sdc]
