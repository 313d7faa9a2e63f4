# Targets of the rake demodulator's partition, from its specification.

kind = "block"
kit = "ihp-sg13g2"

# Twice the 17,000 cells estimated for one partition.
cells = 34000

[limits]
# The partition's share of the 1.6% static drop at the virus power.
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.4771
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline fixed at RTL freeze: 900.00 x 1,415.40 um, sized to 53% utilization
[[goal]]
figure = "die_area_um2"
max = 1273900
