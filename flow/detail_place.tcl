# Detailed placement

source $::env(FLOW_DIR)/open.tcl

# Legalize and check
detailed_placement
check_placement -verbose

# Save, with the netlist
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
