[tasks]
proof
known_fault

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
proof: read_slang lphy_reset_synchronizer.sv reset_low_run.sv --top reset_low_run
known_fault: read_slang lphy_reset_synchronizer_one_stage.sv reset_low_run.sv --top reset_low_run
prep -top reset_low_run
setundef -zero -init

[files]
../rtl/common/lphy_reset_synchronizer.sv
../build/formal/cases/lphy_reset_synchronizer_one_stage.sv
reset_low_run.sv
