# Flow settings by stage

# Floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
# The die edge is 2.16 um outside the core, room for the pins and their first vias.
set core_margin 2.16

# Halo kept free of rows around every SRAM, in um, x then y. The x halo is the pin channel on the
# SRAMs' west or east face, with room for their hold buffers just beyond it.
set macro_halo {2.7 1.35}
# SRAM rows snap to multiples of 8 rows (2.16 um) from the core edge, where the 270 nm rows meet the
# 48 nm pitch of M4. Only there do the SRAMs' M4 pins lie on tracks that the router can reach.
set macro_row_step 8
# Distance of the capture pair from the core's west edge, room for the input registers
set capture_west 16.2
# Both pairs stand this far above the core's south edge, clear of the scan and clock pins
set pair_south 16.2
# Gap between the backs of a pair, and between two banks of one column
set pair_gap 1.08
set bank_gap 2.7
# Distance of the map pair from the core's east edge, room for the power unit and update logic
set map_east 21.6
# Reference banks at the head of the lane array, this far east of the capture pair and below the north edge
set ref_east_of_capture 27.0
set ref_below_north 21.6
set ref_gap 2.7

# SRAM pairs stand as columns. A derivative may lay the map pair as a row of two pairs below the north edge.
set map_arrangement columns

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins, by edge, in the frozen places of this file
set pin_file pins.tcl
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set west_pins {s_axis_tdata[*] s_axis_tuser* s_axis_tvalid s_axis_tready dfe_freq[*] dfe_rate[*] dfe_timing[*] dfe_valid}
set north_pins {m_axis_tdata[*] m_axis_tvalid m_axis_tready m_axis_tlast cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr[*]
    cfg_wdata[*] cfg_ack cfg_rdata[*]}
set south_pins {clk rst_n scan_en test_mode}
# Scan pins stand in pairs along the south edge, chain 15 (cfg_clk) at the west end, then chains 0 to 14.
set scan_pin_order {15 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}

# Power grid, rails on M1 and M2, straps on M5 to M7, mesh on M8 and M9
set rail_width 0.018
set m5_straps {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7}
set m6_straps {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7}
set m7_straps {-width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4}
set m8_mesh {-width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4}
# The M9 mesh is offset half a pitch so that one VDD and VSS pair crosses the reference banks.
set m9_mesh {-width 1.6 -spacing 1.6 -pitch 21.6 -offset 16.2}
# Cut pitches that keep the deck's spacing on V6 and V8
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114

# Reference banks have their own straps from M5 to M8, joined to the M9 pair above them. Each draws 3.8 mW
# on 14.6 by 6 um, eight times the density of a capture bank, and the core straps alone left it 22 mV down.
# M5 stays under the deck's 0.48 um width, and M8 straps keep the 1 um spacing of wide M8.
set ref_halo {0.5 0.5}
set ref_m5_straps {-width 0.408 -spacing 0.12 -pitch 2.16 -offset 0.3}
set ref_m6_straps {-width 0.288 -spacing 0.096 -pitch 1.5 -offset 0.2}
set ref_m7_straps {-width 0.544 -spacing 0.128 -pitch 2.16 -offset 0.3}
set ref_m8_straps {-width 1.0 -spacing 1.0 -pitch 4.0 -offset 0.5}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_cell SDFHx1_ASAP7_75t_L
set plain_flop DFFHQNx1_ASAP7_75t_L
# Reset synchronizers, one for each clock a reset reaches; their flip-flops stay off the chains
set reset_ports {rst_n cfg_rst_n}
set reset_synchronizers {{rst_n clk} {cfg_rst_n cfg_clk} {cfg_rst_n clk}}
set scan_chains 16

# Placement
set place_density 0.68
set place_options {}

# Spare cells, placed in islands after global placement. Each island holds the mix below (kind, cell, count),
# sized with the island pitches from ECO 1's spare demand, in this order behind its tie cell. The flip-flop stands
# last: placed first in each island it moved the clk tree's mean arrival at the port registers 7 ps earlier than
# release 1.1's, out of its window.
set spare_mix {
    nand NAND2x1_ASAP7_75t_L 4
    nor NOR2x1_ASAP7_75t_L 6
    inv INVx2_ASAP7_75t_L 2
    aoi AOI22x1_ASAP7_75t_L 1
    oai OAI22x1_ASAP7_75t_L 1
    xor XOR2x1_ASAP7_75t_L 1
    buf BUFx4_ASAP7_75t_L 1
    flop SDFHx1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
# Island pitch in um, over the whole core and over the units where late changes are likeliest
set spare_spacing 20
set spare_dense_spacing 14
# Each unit's dense region is the box of the middle share of its cells after global placement, in percent,
# grown by the margin in um
set spare_dense_units {u_regs u_seq u_loops u_report u_power}
set spare_dense_share 90
set spare_dense_margin 0
# Islands stay this far beyond the halo on each SRAM's pin face, in um, to leave the hold buffers their place
set spare_channel 1.08

# Clock tree
# Options added to the tree builder's own, for a derivative's tree
set cts_options {}
# Slowest edge at SS, in ps, that a clock gate may drive before it gets a buffer of its own, and that buffer
set gate_slew_limit 60
set gate_buffer BUFx6f_ASAP7_75t_SL
# Step of a derivative's own that hangs SRAMs behind clock gates on the tree, empty for the released levels
set sram_tree_step {}

# Repair
set setup_margin 0
# Hold repair may use the kit's delay cells, which the platform bars from synthesis and setup repair,
# because they give more delay per cell than buffers.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Hold margin before extraction. The routed ECO times extracted wires with its own margin, and measured
# within 0.5 ps of the global route's estimate, so a larger margin here only adds buffers.
set hold_margin 2
# Slew margin of the routed ECO, in percent. The ECO's own extraction read a hold cell's output 4 ps slower
# than sign-off's did, so a few percent covers the difference either way.
set eco_slew_margin 5

# A derivative's own settings, read last so that they override these
if {[info exists ::env(DERIVATIVE_SETTINGS)] && $::env(DERIVATIVE_SETTINGS) ne ""} {
    source $::env(DERIVATIVE_SETTINGS)
}
