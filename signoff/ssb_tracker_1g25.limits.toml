# SSB sync tracker limits, 1.25 GHz speed grade
# The same block as the 1.0 GHz grade: same function, outline, pins, modes, port budgets and supply limits,
# with the core clock at 0.8 ns.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop at the slow corner. The macro estimates of the 1.0 GHz grade, scaled by the clock (1.25 times).
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.75
macro_mw.fakeram7_64x28 = 1.25

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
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

# West edge, sample stream and DFE corrections: the DFE's 400 ps, as at 1.0 GHz
[[timing.port]]
name = ["s_axis_*", "dfe_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# North edge, report stream: 500 ps, as at 1.0 GHz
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

# Update of both cells, in core cycles as at 1.0 GHz
[[goal]]
figure = "bench_update_cycles"
max = 250000

[[goal]]
figure = "update_cycles_over_bound"
value = "bench_update_cycles * bench_lanes / 3932160"
max = 1.0

# The outline of the 1.0 GHz grade: die 169.290 x 141.750 um, held by its area, width and height
[[goal]]
figure = "die_area_um2"
min = 23990
max = 24000

[[goal]]
figure = "die_width_um"
min = 169.28
max = 169.30

[[goal]]
figure = "die_height_um"
min = 141.74
max = 141.76
