# Known fault for the rx_clk insertion check: on lane 11 (u_pair_5, local lane 1) the
# write clock gate of elastic-buffer entry 7 takes 200 ps, which leaves the lane's
# capture registers as they were
set gate {u_pair_5/u_buffer_1.g_entry\[7\].u_gate.u_icg}
set_assigned_delay -cell -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] 200
