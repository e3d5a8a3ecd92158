# Compact derivative settings

# Pins on the same edges, layers and order as the released block, scaled to the smaller die
set pin_file pins_compact.tcl

# Capture pair as columns near the west edge, as in the released block
set capture_west 13.5
set pair_south 16.2

# Map pair as a row of two back-to-back pairs against the north edge, at the east end. As columns it would leave
# about 36 um between the pairs' halos for the lanes, the derotator and the power unit; as a row it frees the
# south-east of the core for them. A strip of rows above the row overflowed at global route, since only M6 crosses
# the SRAMs horizontally, so the row stands at the edge and the north pins reach down over it on M5 and M7.
set map_arrangement row
set map_east 8.1
set map_below_north 1.35
set map_channel 10.8

# Reference banks at the head of the lane array, east of the capture pair's pin channel, at mid height of the
# lanes' region. An M9 pair crosses them at the mesh's own offset.
set ref_east_of_capture 10.8
set ref_below_north 80.0

# Region of the lanes, the derotator and the power unit, core-relative in um, for the density report: east of
# the capture pair's halo and south of the map row's
set lane_region {50.7 0 147.96 78.5}

# Placement, spread by routing demand. The free rows hold the cells at about 66% on average.
set place_density 0.69
set place_options -routability_driven
