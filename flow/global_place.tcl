# Global placement

source $::env(FLOW_DIR)/open.tcl

# Place
global_placement -timing_driven -density $place_density {*}$place_options

# Spare cells
source $::env(FLOW_DIR)/spares.tcl

# Save
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
