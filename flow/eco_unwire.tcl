# Wires of chosen nets taken off a layout

source $::env(FLOW_DIR)/settings.tcl
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(STAGE_IN)
set block [ord::get_db_block]

# Destroy the wire of each listed net
foreach name $::env(ECO_UNWIRE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_unwire: no net $name" }
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "eco_unwire: $name has no wire" }
    odb::dbWire_destroy $wire
    puts "eco_unwire: wire of $name removed"
}
write_def $::env(STAGE_OUT)
