# Hjorring-VOX block limits, 1.1 GHz speed grade: the same function, outline
# and targets as the 1.0 GHz block, with the core clock at 0.909 ns. A port
# budget whose outside is a neighbour's logic on the same clock keeps its
# share of the period; the stream to the NPU, a route across the die, keeps
# its 650 ps.
kind = "block"
kit = "asap7"

# The released function, about 59,500 cells with the macro clock gates; the
# ceiling is twice the specification's 50,000.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis load of each active macro: the 1.0 GHz figures, 4 and 2 mW,
# scaled with the access rate
[power]
macro_mw = { fakeram_256x128 = 4.4, fakeram7_128x64 = 2.2 }

# Clocks: core at 1.1 GHz and AXI4-Lite at half of it, from one root and timed
# as synchronous; scan shift stays at 100 MHz
[[timing.clock]]
name = "axi_clk"
modes = ["func", "bist"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func", "bist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Point input, west edge: 45% of the period outside the block
[[timing.port]]
name = "pt_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]

# Scatter output to the NPU, east edge: the wire across the die does not
# shrink with the clock, so the outside keeps 650 ps
[[timing.port]]
name = "bev_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# AXI4-Lite, north edge, on axi_clk: 40% of its period outside the block
[[timing.port]]
name = "s_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.727]
output_ns = [0.0, 0.727]

# Resets, BIST and scan pins, south edge, at speed: half the period
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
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

# Sustained point rate, the 1.0 GHz bound kept: 21 M points/s needs at most
# 52.4 cycles per point at 1.1 GHz
[[goal]]
figure = "bench_cycles_per_point"
max = 47.6

# March C- on all 20 macros
[[goal]]
figure = "bench_bist_cycles"
max = 8000

# Outline of the 1.0 GHz block, so that the top can take either grade
[[goal]]
figure = "die_area_um2"
max = 74326

# Power on the workload run: the top budgets the block at the 1.0 GHz block's
# 149.0 mW, so the faster grade must fit the same figure
[[goal]]
figure = "power_mw"
max = 149.0
