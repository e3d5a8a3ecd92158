# SSB sync tracker limits, low-power drop-in
# The 1.0 GHz block with its SRAM clocks gated: the same function, clocks, modes, port budgets, supply limits and
# frozen outline as the 1.0 GHz block, and a bound on the power at the workload.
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

# Outline frozen at RTL freeze: die 169.290 x 141.750 um (core 164.970 x 137.430 um, 1.2:1, 56% starting utilization),
# held by its area, width and height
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

# Power at the workload, at the slow corner with the SRAM estimates above: 64.15 mW in the 1.0 GHz block of release
# 1.3, of which 28.2 mW is the SRAMs' own, nearly all of it energy charged on every edge of their ungated clock
[[goal]]
figure = "power_mw"
max = 45.0

# No SRAM takes a clock edge with its chip enable low, outside reset, in any run of the bench
[[goal]]
figure = "bench_max_sram_idle_edges"
max = 0
