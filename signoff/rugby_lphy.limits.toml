# rugby_lphy: the top level, with eight lphy_lane_pair partitions and sixteen deskew SRAMs.
# Figures from the statement of work; shift-mode port budgets and port drivers and loads from the plan.

kind = "block"
kit = "asap7"

# The statement of work estimates 17,000 cells of the top's own logic; the ceiling is twice that.
cells = 34000

[limits]
# 2% per rail in total, shared out: 1.0% in the top's grid, 1.0% inside each partition.
ir_drop_pct = 1.0

[routing]
top_layer = "M7"

[power]
corner = "SS"

# Functional mode clocks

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

# Scan shift mode clocks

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

# Functional mode ports

# PHY receive, to the lane's rx_clk at the pin
[[timing.port]]
name = "phy_rx_*"
modes = ["func"]
input_ns = [0.12, 0.40]
against = "pin"

# PHY transmit, to the lane's forwarded clock
[[timing.port]]
name = "phy_tx_*"
modes = ["func"]
output_ns = [-0.10, 0.40]
against = "pin"

# Link layer, across a channel on core_clk
[[timing.port]]
name = "ll_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# Scan ports carry no data in func mode, where scan_en and scan_mode are 0: the chip's test
# logic beside the block holds them within a quarter period. They are not link-layer ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# Scan shift mode ports, on scan_clk

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Every port, every mode

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput at 64 GT/s x16: one 256-byte flit per two core_clk cycles each way between SKP ordered sets.
[[goal]]
figure = "bench_rx_flit_cycles"
min = 2.0
max = 2.0

[[goal]]
figure = "bench_tx_flit_cycles"
min = 2.0
max = 2.0

# Transmit latency, flit pin to lane pin, in core_clk cycles
[[goal]]
figure = "bench_tx_latency_cycles"
max = 8

# Outline fixed at RTL freeze: 1,589.76 x 164.16 um, from the partitions at 58% utilization
# and the crossing band's measured routing needs.
[[goal]]
figure = "die_area_um2"
min = 260900
max = 260976
