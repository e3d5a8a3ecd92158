# Parasitics of a routed layout

source $::env(FLOW_DIR)/open_corners.tcl

# Extract the routed wires as the final stage does
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
