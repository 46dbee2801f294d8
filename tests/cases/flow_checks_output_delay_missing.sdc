# Known fault for the flow checks: the partition's functional constraints without the output delay of rx_valid_0
source constraints/lphy_lane_pair_func.sdc
unset_output_delay -clock core_clk [get_ports rx_valid_0]
