# SSB sync tracker limits, compact derivative
# The 1.0 GHz block on a smaller die: same function, clocks, modes, port budgets and supply limits.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop at the slow corner, macro power as estimated
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x28 = 1.0

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Configuration clock
[[timing.clock]]
name = ["cfg_clk"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# West edge, sample stream and DFE corrections
[[timing.port]]
name = ["s_axis_*", "dfe_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# North edge, report stream
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# North edge, register port
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Every other port and mode
[[timing.port]]
name = ["*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Update of both cells
[[goal]]
figure = "bench_update_cycles"
max = 250000

[[goal]]
figure = "update_cycles_over_bound"
value = "bench_update_cycles * bench_lanes / 3932160"
max = 1.0

# Die of the compact derivative, at 70% starting utilization (band 68 to 72%) and about 1.2:1, at most 20,400 um2
# against 23,997 um2 for the 1.0 GHz block at 56%. Outline fixed at release 1.3: die 152.280 x 127.710 um (core
# 147.960 x 123.390 um, 69.97% starting utilization with spares), held by its area, width and height
[[goal]]
figure = "die_area_um2"
min = 19440
max = 19450

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.15
max = 1.25

[[goal]]
figure = "die_width_um"
min = 152.27
max = 152.29

[[goal]]
figure = "die_height_um"
min = 127.70
max = 127.72
