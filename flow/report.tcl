# Timing and area report of the placed design

source $::env(FLOW_DIR)/open.tcl
estimate_parasitics -placement
set reports $::env(REPORTS)

# Worst setup paths at SS, ideal clocks
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $reports/hold_ends.rpt
report_worst_slack -max -digits 1 > $reports/summary.rpt
report_tns -max -digits 1 >> $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_tns -min -digits 1 >> $reports/summary.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/limits.rpt

# Area and utilization
report_design_area >> $reports/summary.rpt
report_cell_usage -verbose > $reports/cells.rpt

# Threshold mix of the standard cells
set count(L) 0
set count(R) 0
set count(SL) 0
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} { incr count($flavor) }
    incr total
}
set summary [open $reports/summary.rpt a]
puts $summary "Standard cells (without taps): $total"
foreach flavor {L R SL} {
    puts $summary [format "Cells of threshold %-2s: %6d (%.1f%%)" $flavor $count($flavor) [expr {100.0 * $count($flavor) / $total}]]
}
close $summary
puts [read [open $reports/summary.rpt]]

write_db $::env(STAGE_OUT).odb
