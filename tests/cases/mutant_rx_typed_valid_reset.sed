# Mutant: typed_valid follows capture_valid through the lane reset
s/^module lphy_rx_lane\b/module lphy_rx_lane_mutant/
s/typed_valid <= 1'b0;/typed_valid <= capture_valid;/
