# Repair at the slow corner

source $::env(FLOW_DIR)/open.tcl
estimate_parasitics -placement

# Buffer every port, so that no port meets logic directly. The flow leaves the test pins free of case
# analysis, so the command reaches them too.
buffer_ports

# Slew, load and fanout, which also builds the scan enable's buffer tree
repair_design

# Setup
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max
report_tns

# Save
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
