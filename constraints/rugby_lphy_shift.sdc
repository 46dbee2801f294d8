# rugby_lphy in scan shift mode (ps, fF)

set lanes {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# tx_fclk, one per lane
foreach lane $lanes {
    # The forwarded clock follows the core clock inverted, and the top's clock mux puts scan_clk there in this mode.
    create_generated_clock -name tx_fclk_$lane -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 -invert [get_ports tx_fclk_$lane]
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The deskew SRAM has a typical view only, so its delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Test controls
# scan_mode high selects scan_clk at every clock mux and holds the synchronized resets inactive.
set_case_analysis 1 [get_ports scan_mode]
# scan_en high selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Each partition's clock mux takes scan_clk in place of rx_clk in this mode, which the partition's timing view
# does not show, so rx_clk is held low to stand for it. Its pins on the partitions would else be unclocked.
set_case_analysis 0 [get_ports rx_clk_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every other port on scan_clk
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set inputs [get_ports -filter "direction == input" {phy_rx_* ll_* scan_in}]
set_input_delay {*}$scan_outside -max 3000 $inputs
set_input_delay {*}$scan_outside -min 0 $inputs

set outputs [get_ports -filter "direction == output" {phy_tx_* ll_* scan_out}]
set_output_delay {*}$scan_outside -max 3000 $outputs
set_output_delay {*}$scan_outside -min 0 $outputs

# Resets
# core_rst_n and rx_rst_n_N stay asynchronous in this mode, and only reach synchronizers, here and in the
# partitions, whose outputs scan_mode overrides. The bound keeps them as short as in functional mode, and hold means nothing here.
set resets [get_ports {core_rst_n rx_rst_n_*}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
