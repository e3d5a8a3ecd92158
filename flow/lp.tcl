# Low-power drop-in settings

# The die, floorplan, pins, supply grid and spare grid are the 1.0 GHz block's, from the shared settings.

# Clock tree
# Each SRAM's own clock gate takes the place of the released levels' SRAM buffer beside the macro.
set sram_tree_step cts_gated_srams.tcl
# The gate drives the macro's 25 fF clock pin through this buffer
set sram_gate_buffer BUFx8_ASAP7_75t_SL
# The tree is aimed at 57 ps at SS and 38 ps at FF at the clock pins, 5% inside the limits, on sign-off's
# parasitics. The 1.0 GHz block's tree, built at 60 ps, read 38.7 ps at FF.
set cts_options {-max_sink_slew 52}
set gate_slew_limit 52
