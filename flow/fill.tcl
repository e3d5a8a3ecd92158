# Filler cells

source $::env(FLOW_DIR)/open_corners.tcl

# Fill every gap in the rows with fillers of each threshold, so that a gap takes the implant of its neighbours.
# Decap cells are left out, since their metal could break spacing to the routed wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Check that every site of every row holds a cell
set row_sites 0
foreach row [$block getRows] { incr row_sites [$row getSiteCount] }
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cell_sites 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cell_sites [expr {[$master getWidth] / $site_width}]
}
puts "Row sites $row_sites, sites under cells $cell_sites"
if {$cell_sites != $row_sites} { error "fill: [expr {$row_sites - $cell_sites}] sites are left empty" }

# Save, with the netlist
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
