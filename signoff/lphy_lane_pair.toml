include = "signoff/lphy_lane_pair.limits.toml"
design = "designs/lphy_lane_pair.json"
# The partition is tested inside the whole top-level bench.
patience = 2

[files]
synth = "build/lphy_lane_pair/synth.v"
def = "build/lphy_lane_pair/final.def"
gds = "build/lphy_lane_pair/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lphy_lane_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lphy_lane_pair_shift.sdc"]

# Port budgets
[[timing.port]]
name = "phy_rx_*"
modes = ["func"]
input_ns = [0.12, 0.40]
against = "pin"

[[timing.port]]
name = "phy_tx_*"
modes = ["func"]
output_ns = [-0.10, 0.40]
against = "pin"

# Every port toward the top is registered on this side and leaves 60% of the period to the top.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Each lane's capture registers hang on a short first branch of its rx_clk, far ahead of
# the lane's other registers, so that hold against the PHY's 120 ps minimum input delay is
# met at the pins. Their port budgets count from the pin, not from the mean arrival.
[[timing.offset]]
name = ["u_rx_lane_*.capture_*"]
reason = "capture registers on a short first branch of rx_clk, for hold against the PHY's minimum input delay at the pins"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n_*"]
modes = ["func"]
reason = "each reset is asserted at any time and released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n_*"]
modes = ["shift"]
reason = "scan_mode holds every synchronized reset inactive in shift mode, so the raw resets only clear their synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_*.write_gray", "u_buffer_*.read_gray"]
reason = "elastic-buffer pointers in a Gray code that changes one bit a step, the wrap included"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_*.write_open", "u_buffer_*.write_running", "u_buffer_*.read_grant"]
reason = "elastic-buffer handshake levels, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_*.u_overflow.request", "u_buffer_*.u_overflow.acknowledge"]
reason = "request and acknowledge of the overflow event crossing, each held until the other has followed"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane_*.lane_up", "rx_enable_*"]
reason = "lane status into core_clk and the lane enable from a top register, both levels"

[[crossing]]
scheme = "qualified"
from = ["u_buffer_*.g_entry*.word"]
reason = "elastic-buffer entries, read only behind the synchronized write pointer and through the gated output register"

[[crossing]]
scheme = "static"
from = ["rx_seed_*", "rx_scramble_*"]
reason = "the top changes the receive seed and scramble enable only while the lane is disabled or in reset, and the lane loads the seed only while enabled"

[[allow]]
what = "unread_input"
names = ["phy_rx_hdr_*"]
reason = "the receive side types each block by its first word alone and never reads the sync header"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched during layout"

[power]
workload = "test=workload"
