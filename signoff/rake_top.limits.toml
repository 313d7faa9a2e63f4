# Targets of the rake demodulator's top level, from its specification.

kind = "block"
kit = "ihp-sg13g2"

# The top's own cells (partitions excluded): twice the 14,000 estimated.
cells = 28000

[limits]
# 24 mV (2%) per rail at 1.25 times the power-virus power, shared with the
# partition (0.6%). Judged at the virus power itself, so 1.6% in all.
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.4771
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets, from the mean clock arrival at the registers
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 5.51]
output_ns = [0.0, 5.51]

[[timing.port]]
name = "sb_*"
modes = ["func"]
input_ns = [0.0, 3.81]
output_ns = [0.0, 3.81]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Throughput: one Walsh symbol for all 64 users in 24,576 cycles
[[goal]]
figure = "bench_symbol_cycles"
max = 24576

# Outline fixed at RTL freeze: 3,759.84 x 1,677.74 um, four partitions in a
# row above the top's band
[[goal]]
figure = "die_area_um2"
max = 6308100
