[tasks]
coincident
half_period
known_fault

[options]
mode bmc
depth 105
multiclock on

[engines]
abc bmc3

[script]
~known_fault: read_slang lphy_pkg.sv lphy_synchronizer.sv lphy_reset_synchronizer.sv lphy_event_crossing.sv icg_cell.sv lphy_clock_gate.sv lphy_elastic_buffer.sv entry_write_window.sv --top entry_write_window
known_fault: read_slang lphy_pkg.sv lphy_synchronizer.sv lphy_reset_synchronizer.sv lphy_event_crossing.sv icg_cell.sv lphy_clock_gate.sv lphy_elastic_buffer_never_full.sv entry_write_window.sv --top entry_write_window
read_verilog -formal entry_write_clocks.v
half_period: chparam -set PHASE 1 entry_write_clocks
prep -top entry_write_clocks
setundef -zero -init

[files]
../rtl/lphy_pkg.sv
../rtl/common/lphy_synchronizer.sv
../rtl/common/lphy_reset_synchronizer.sv
../rtl/pair/lphy_event_crossing.sv
icg_cell.sv
../rtl/common/lphy_clock_gate.sv
../rtl/pair/lphy_elastic_buffer.sv
../build/formal/cases/lphy_elastic_buffer_never_full.sv
entry_write_window.sv
entry_write_clocks.v
