# Clock clearance of ECO 1 on the 1.0 GHz grade
# In the first route _01185_ took the M6 track beside the 42 um trunk of clknet_leaf_0_clk for 17 um and _01184_
# the second track for 16 um, which put 2.8 fF of coupling on the net and 41.2 ps of slew at
# u_power.u_part_gate.u_cell/CLK at FF. Both are routed again with two tracks on each side of that net's wires
# blocked.
reroute _01184_ _01185_
clear clknet_leaf_0_clk
tracks 2
