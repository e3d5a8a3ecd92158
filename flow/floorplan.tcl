# Floorplan

source $::env(FLOW_DIR)/settings.tcl
source $::env(OUTLINE)

# Views and netlist
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(SS_LIBS) { read_liberty $lib }
read_verilog $::env(STAGE_IN)
link_design $::env(TOP)
set ::free_test_pins 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Die and core from the derived outline
set core_width [expr {$outline_sites * $site_width}]
set core_height [expr {$outline_rows * $row_height}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts "Core $core_width x $core_height um, [llength [[ord::get_db_block] getRows]] rows"

# Find the SRAMs by instance path
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {(u_capture|u_map|u_ref)[./]u_bank([0-9])} [$inst getName] -> unit bank]} {
        error "floorplan: SRAM [$inst getName] belongs to no known bank"
    }
    set sram($unit,$bank) [$inst getName]
}
foreach key {u_capture,0 u_capture,1 u_capture,2 u_capture,3 u_map,0 u_map,1 u_map,2 u_map,3 u_ref,0 u_ref,1} {
    if {![info exists sram($key)]} { error "floorplan: no SRAM found for $key" }
}
puts "Found [array size sram] SRAMs"

# Snap a core-relative offset to the placement grid
proc on_sites {offset} { expr {round($offset / $::site_width) * $::site_width} }
proc on_rows {offset} { expr {round($offset / $::row_height) * $::row_height} }

# Snap an SRAM's core-relative row offset to the rows where its M4 pins lie on tracks
proc on_macro_rows {offset} {
    set step [expr {$::row_height * $::macro_row_step}]
    expr {round($offset / $step) * $step}
}

# Sizes of the two macro kinds
set big [[$block findInst $sram(u_capture,0)] getMaster]
set big_width [expr {[$big getWidth] / 1000.0}]
set big_height [expr {[$big getHeight] / 1000.0}]
set small [[$block findInst $sram(u_ref,0)] getMaster]
set small_height [expr {[$small getHeight] / 1000.0}]

# Capture pair near the west edge, its west column (R0) facing the input registers, its east one (MY) the derotator
set lower_y [expr {$core_y0 + [on_macro_rows $pair_south]}]
set upper_y [expr {$core_y0 + [on_macro_rows [expr {$pair_south + $big_height + $bank_gap}]]}]
set west_x [expr {$core_x0 + [on_sites $capture_west]}]
set east_x [expr {$core_x0 + [on_sites [expr {$capture_west + $big_width + $pair_gap}]]}]
place_macro -macro_name $sram(u_capture,0) -location [list $west_x $lower_y] -orientation R0 -exact
place_macro -macro_name $sram(u_capture,1) -location [list $west_x $upper_y] -orientation R0 -exact
place_macro -macro_name $sram(u_capture,2) -location [list $east_x $lower_y] -orientation MY -exact
place_macro -macro_name $sram(u_capture,3) -location [list $east_x $upper_y] -orientation MY -exact
set capture_east_edge [expr {$east_x + $big_width}]

# Map pair near the east edge, with logic on both pin sides
if {$map_arrangement eq "columns"} {
    set map_east_x [expr {$core_x0 + [on_sites [expr {$core_width - $map_east - $big_width}]]}]
    set map_west_x [expr {$core_x0 + [on_sites [expr {$core_width - $map_east - 2 * $big_width - $pair_gap}]]}]
    place_macro -macro_name $sram(u_map,0) -location [list $map_west_x $lower_y] -orientation R0 -exact
    place_macro -macro_name $sram(u_map,1) -location [list $map_west_x $upper_y] -orientation R0 -exact
    place_macro -macro_name $sram(u_map,2) -location [list $map_east_x $lower_y] -orientation MY -exact
    place_macro -macro_name $sram(u_map,3) -location [list $map_east_x $upper_y] -orientation MY -exact
} elseif {$map_arrangement eq "row"} {
    # Two back-to-back pairs side by side below the north edge, a pin channel between them
    set map_y [expr {$core_y0 + [on_macro_rows [expr {$core_height - $map_below_north - $big_height}]]}]
    set pair_width [expr {2 * $big_width + $pair_gap}]
    set outer_x [expr {$core_x0 + [on_sites [expr {$core_width - $map_east - $pair_width}]]}]
    set inner_x [expr {$core_x0 + [on_sites [expr {$core_width - $map_east - 2 * $pair_width - $map_channel}]]}]
    place_macro -macro_name $sram(u_map,0) -location [list $inner_x $map_y] -orientation R0 -exact
    place_macro -macro_name $sram(u_map,2) -location [list [expr {$inner_x + [on_sites [expr {$big_width + $pair_gap}]]}] $map_y] \
        -orientation MY -exact
    place_macro -macro_name $sram(u_map,1) -location [list $outer_x $map_y] -orientation R0 -exact
    place_macro -macro_name $sram(u_map,3) -location [list [expr {$outer_x + [on_sites [expr {$big_width + $pair_gap}]]}] $map_y] \
        -orientation MY -exact
} else {
    error "floorplan: map_arrangement is columns or row, not $map_arrangement"
}

# Reference banks at the head of the lane array, pins facing east
set ref_x [expr {$core_x0 + [on_sites [expr {$capture_east_edge - $core_x0 + $ref_east_of_capture}]]}]
set ref_top [expr {$core_y0 + [on_macro_rows [expr {$core_height - $ref_below_north - $small_height}]]}]
set ref_bottom [expr {$core_y0 + [on_macro_rows [expr {$core_height - $ref_below_north - 2 * $small_height - $ref_gap}]]}]
place_macro -macro_name $sram(u_ref,0) -location [list $ref_x $ref_top] -orientation MY -exact
place_macro -macro_name $sram(u_ref,1) -location [list $ref_x $ref_bottom] -orientation MY -exact

# Fix the SRAMs where they stand
foreach key [array names sram] { [$block findInst $sram($key)] setPlacementStatus FIRM }

# Rows cut around the SRAMs, taps
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Pins where release 1.0 placed them, so that each speed grade is a drop-in for the other. They were placed by
# edge from the pin lists of the settings, with the scan pins in pairs along the south edge.
source [file join $::env(FLOW_DIR) $pin_file]
if {$frozen_pin_units != [$block getDbUnitsPerMicron]} { error "frozen pins are in other database units" }
foreach pin $frozen_pins {
    lassign $pin name layer x1 y1 x2 y2 status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "frozen pin $name is not a port" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus $status
}

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_straps
add_pdn_stripe -grid core -layer M6 {*}$m6_straps
add_pdn_stripe -grid core -layer M7 {*}$m7_straps
add_pdn_stripe -grid core -layer M8 {*}$m8_mesh
add_pdn_stripe -grid core -layer M9 {*}$m9_mesh
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Reference bank grid, dense straps from their M4 pins up to the M9 pair above them
define_pdn_grid -name reference -macro -instances [list $sram(u_ref,0) $sram(u_ref,1)] -halo $ref_halo
add_pdn_stripe -grid reference -layer M5 {*}$ref_m5_straps
add_pdn_stripe -grid reference -layer M6 {*}$ref_m6_straps
add_pdn_stripe -grid reference -layer M7 {*}$ref_m7_straps
add_pdn_stripe -grid reference -layer M8 {*}$ref_m8_straps
add_pdn_connect -grid reference -layers {M4 M5}
add_pdn_connect -grid reference -layers {M5 M6}
add_pdn_connect -grid reference -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid reference -layers {M7 M8}
add_pdn_connect -grid reference -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Other SRAM grids, where the M5 straps cross each macro's M4 supply pins
lassign $macro_halo halo_x halo_y
define_pdn_grid -name sram -macro -default -halo [list $halo_x $halo_y]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# Check both supplies before any cell is placed
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Save
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
