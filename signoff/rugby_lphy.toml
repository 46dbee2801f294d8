include = "signoff/rugby_lphy.limits.toml"
design = "designs/rugby_lphy.json"
patience = 2

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["model/fakeregfile_64x64.sv"]

[[macro]]
name = "lphy_lane_pair"
lef = "build/lphy_lane_pair/views/lphy_lane_pair.lef"
gds = "build/lphy_lane_pair/final.gds"
lib = { SS = "build/lphy_lane_pair/views/lphy_lane_pair_SS.lib", TT = "build/lphy_lane_pair/views/lphy_lane_pair_TT.lib", FF = "build/lphy_lane_pair/views/lphy_lane_pair_FF.lib" }
report = "build/signoff/lphy_lane_pair/report.json"

[files]
synth = "build/rugby_lphy/synth.v"
def = "build/rugby_lphy/final.def"
gds = "build/rugby_lphy/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rugby_lphy_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rugby_lphy_shift.sdc"]

# Crossings
# The partitions take the raw resets and synchronize them inside, where their own sign-off checks the scheme.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n_*"]
to = ["u_pair_*.core_rst_n", "u_pair_*.rx_rst_n_*"]
reason = "the raw resets go on to the partitions, each of which releases them through a reset synchronizer in the domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n_*"]
modes = ["func"]
reason = "core_rst_n is released through the top's reset synchronizer, and each rx_rst_n passes a two-flop synchronizer into core_clk for the lane settings"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "scan_mode holds the top's synchronized core reset inactive in shift mode, so the raw reset only clears its synchronizer"

[[crossing]]
scheme = "static"
from = ["gen_lane*.u_lane_settings.rx_seed", "gen_lane*.u_lane_settings.rx_scramble"]
reason = "the receive seed and scramble enable follow the registers only while the lane's receive side is stopped and disabled or in reset, and the partition loads the seed only while enabled"

[[crossing]]
scheme = "other"
from = ["gen_lane*.u_lane_settings.rx_enable"]
to = ["u_pair_*.rx_enable_*"]
reason = "the lane enable is a level from a top register, and the partition takes it through a two-flop synchronizer on rx_clk"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched during layout"

[power]
workload = "test=workload"
