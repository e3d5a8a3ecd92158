# Hand-off abstract and netlists

read_db $::env(VIEW_DB)
set out $::env(VIEW_OUT)

# Write the abstract with every used layer blocked over the die, so that the top routes over none of it
write_abstract_lef -bloat_occupied_layers $out.lef

# Write the netlist with and without fill, taps and decaps
write_verilog $out\_physical.v
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out.v
