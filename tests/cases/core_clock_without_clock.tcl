# Known fault for the core_clk check: constraints that lost core_clk and the clocks made from it
delete_generated_clock [get_clocks tx_fclk_*]
delete_clock [get_clocks core_clk]
