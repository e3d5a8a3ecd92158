# Stage start at both corners

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

# Read the slow and fast views. The SRAMs have a typical view only, which serves both corners.
define_corners slow fast
foreach lib $::env(SS_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FF_LIBS) { read_liberty -corner fast $lib }
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Set wire values, cells and layers
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock wires are estimated on M5, where the tree is routed, not with the platform's mean of all layers.
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::free_test_pins 1

# Report the share of SLVT among the standard cells, taps and fillers aside
proc report_slvt_share {block} {
    set slvt 0
    set total 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        if {[regexp {_ASAP7_75t_SL$} [$master getName]]} { incr slvt }
        incr total
    }
    puts [format "Standard cells %d, SLVT %d (%.1f%%)" $total $slvt [expr {100.0 * $slvt / $total}]]
}

# Repair hold with the delay cells freed for this step alone
proc repair_hold {margin} {
    set cells [get_lib_cells [lmap pattern $::hold_cells { string cat */ $pattern }]]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $cells
}
