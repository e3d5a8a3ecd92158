# Low-power drop-in settings

# The die, floorplan, pins, supply grid and spare grid are the 1.0 GHz block's, from the shared settings.

# Clock tree
# Each SRAM's own clock gate takes the place of the released levels' SRAM buffer beside the macro.
set sram_tree_step cts_gated_srams.tcl
# Gate cell, and the buffer after it that drives the macro's 25 fF clock pin
set sram_gate_cell ICGx2_ASAP7_75t_SL
set sram_gate_buffer BUFx12f_ASAP7_75t_SL
# Distance in um that a gate may slide along its macro's pin face to reach a higher net of the tree within the
# stub length. Four banks stopped one level up, 30.2 to 45.7 um from the next net, and lacked 56 ps of lead.
set sram_gate_reach 15
# Slowest edges at SS, in ps on the placement estimate, that a tap may give the pins of its net and that the gate
# may give the macro pin. Gates at the far ends of long nets read 60 ps at SS and FF alike once extracted.
set sram_tap_slew 40
set sram_pin_slew 50
# Size to which a tap's buffer is raised
set sram_tap_buffer BUFx12f_ASAP7_75t_SL
# Clock gates of the register tree get a buffer of their own above 52 ps at SS on the placement estimate, where
# the released levels allow 60 ps, since the level's clock pins must read 57 ps or less at SS once extracted
set gate_slew_limit 52
