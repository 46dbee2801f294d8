# lphy_lane_pair: the lane-pair partition, placed eight times in rugby_lphy.
# Figures from the statement of work. Port budgets of the partition are the design's own and stand in its configuration.

kind = "block"
kit = "asap7"

# The statement of work estimates 24,000 cells; the ceiling is twice that, since synthesis settings alone move the count by half.
cells = 48000

[limits]
# 2% per rail in total, shared out: 1.0% inside the partition, 1.0% in the top's grid.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
corner = "SS"

# Functional mode

[[timing.clock]]
name = "rx_clk_*"
modes = ["func"]
# 1.0 GHz +300 ppm
period_ns = 0.9997
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "tx_fclk_*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Scan shift mode

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline fixed at RTL freeze: 190.08 x 27.54 um, 94 rows at 58% utilization.
[[goal]]
figure = "die_area_um2"
min = 5230
max = 5235
