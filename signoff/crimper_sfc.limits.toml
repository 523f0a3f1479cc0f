# Crimper-SFC macro: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# The planned size is about 31,000 cells. Synthesis settings alone move the
# count by half, so the bar stands at twice the estimate, and the measured
# count is reported against 31,000.
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks, functional mode: core 87.5 MHz, AXI4-Lite clock divided by two
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.34]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 22.856
uncertainty_ns = [0.05, 0.34]

# Clocks, scan shift at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.34]

# Carrier port, south edge, and the instance-ID strap beside it
[[timing.port]]
name = ["s_carrier_*", "inst_id*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Cell port, north edge
[[timing.port]]
name = "m_cell_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

# West and east feedthrough. The neighbour is abutted, so each internal arc must
# fit the budget that the neighbour allows for it (8.0 ns on the AXI4-Lite clock,
# 4.0 ns on the core clock). The external delay is therefore the period less
# setup uncertainty less that budget, in each mode.
[[timing.port]]
name = ["s_axil_*", "m_axil_*"]
modes = ["func"]
input_ns = [0.0, 14.516]
output_ns = [0.0, 14.516]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["w_*", "e_*"]
modes = ["func"]
input_ns = [0.0, 7.088]
output_ns = [0.0, 7.088]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["s_axil_*", "m_axil_*"]
modes = ["shift"]
input_ns = [0.0, 41.66]
output_ns = [0.0, 41.66]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["w_*", "e_*"]
modes = ["shift"]
input_ns = [0.0, 45.66]
output_ns = [0.0, 45.66]
driver = "sg13g2_buf_4"
load_ff = 10

# Clock pins and anything else
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput scales with the multiplier count: 12 multipliers give one cell a cycle.
[[goal]]
figure = "combine_throughput_ratio"
value = "bench_combine_cycles * bench_multipliers / (12 * bench_combine_cells)"
max = 1.02

# A full 8K symbol in the workload
[[goal]]
figure = "bench_combine_cells"
min = 6000

# A pair's cell leaves at most 9 cycles after its buffer read address is issued.
[[goal]]
figure = "bench_max_cell_latency"
max = 9

# Outline fixed at RTL freeze: 3333.96 x 1666.98 um, twice as wide as tall, at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 5557650
