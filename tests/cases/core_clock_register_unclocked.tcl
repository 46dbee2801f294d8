# Known fault for the core_clk check across the levels: lane 0's receive clock stopped at
# the first partition's pin, so that no clock reaches that lane's registers behind the
# clock mux whose other input hangs on the core_clk trunk; the check must count them as
# missing sinks and not as another clock's
set stopped [get_pins u_pair_0/rx_clk_0]
puts "case: [get_full_name $stopped] tied to 0"
set_case_analysis 0 $stopped
