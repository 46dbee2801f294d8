[tasks]
proof
known_fault
cover

[options]
proof: mode prove
known_fault: mode prove
cover: mode cover
cover: depth 16

[engines]
proof: abc pdr
known_fault: abc pdr
cover: smtbmc yices

[script]
~known_fault: read_slang lphy_pkg.sv lphy_synchronizer.sv lphy_rx_lane.sv lphy_rx_lane_mutant.sv rx_lane_reset_miter.sv --top rx_lane_reset_miter
known_fault: read_slang lphy_pkg.sv lphy_synchronizer.sv lphy_rx_lane.sv lphy_rx_lane_mutant.sv rx_lane_reset_miter.sv --top rx_lane_reset_miter -G SINGLE_EDGE_RESET=1
prep -top rx_lane_reset_miter
setundef -zero -init

[files]
../rtl/lphy_pkg.sv
../rtl/common/lphy_synchronizer.sv
../rtl/pair/lphy_rx_lane.sv
../build/formal/mutants/lphy_rx_lane_mutant.sv
rx_lane_reset_miter.sv
