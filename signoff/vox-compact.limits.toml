# Hjorring-VOX compact derivative limits, from its implementation specification:
# the 1.0 GHz block's function, clocks, modes and port budgets in an outline a
# fifth smaller
kind = "block"
kit = "asap7"

# The specification plans about 50,000 standard cells; the ceiling is twice that.
# The frozen RTL synthesizes to about 59,500 at 16 encoder lanes, the smallest
# lane count that meets the sector budget.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis load of each active macro
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_128x64 = 2.0 }

# Clocks: core and AXI4-Lite from one root, timed as synchronous; scan shift at 100 MHz
[[timing.clock]]
name = "axi_clk"
modes = ["func", "bist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Point input, west edge
[[timing.port]]
name = "pt_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Scatter output to the NPU, east edge
[[timing.port]]
name = "bev_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# AXI4-Lite, north edge, on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# Resets, BIST and scan pins, south edge, at speed
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Sustained point rate: 21 M points/s at 1.0 GHz is 47.68 cycles per point
[[goal]]
figure = "bench_cycles_per_point"
max = 47.6

# March C- on all 20 macros
[[goal]]
figure = "bench_bist_cycles"
max = 8000

# Outline of the derivative: a fifth under the 74,326 um2 of the 1.0 GHz block's
# 2:1 outline. At that block's height of 193.86 um the die is 306.60 um wide
# (59,438 um2), 76.80 um narrower, so the north and south pins move by 38.40 um,
# a whole number of M5 and M7 track pitches.
[[goal]]
figure = "die_area_um2"
max = 59461

# Power on the workload run, release 2.0: each macro's clock gated by its own
# request. The 1.1 GHz grade's gated figure, 108.4 mW, holds 85.8 mW of fixed
# macro loads; at 1.0 GHz the loads are 78.0 mW and the clocked 22.6 mW scale
# to 20.5 mW, about 98 mW in all. The goal leaves about 7% for the 1.0 GHz
# tree and the spares.
[[goal]]
figure = "power_mw"
max = 105.0
