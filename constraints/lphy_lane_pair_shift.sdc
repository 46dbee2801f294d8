# lphy_lane_pair in scan shift mode (ps, fF)

set lanes {0 1}

# scan_clk
# The top's clock mux puts scan_clk on core_clk in shift mode, so both ports carry the one shift clock:
# scan_clk reaches the receive side through each lane's clock mux, core_clk the core side.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]

# tx_fclk, one per lane
foreach lane $lanes {
    # The forwarded clock follows core_clk inverted, and core_clk carries scan_clk in this mode.
    create_generated_clock -name tx_fclk_$lane -source [get_ports core_clk] -master_clock scan_clk -divide_by 1 -invert [get_ports tx_fclk_$lane]
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# scan_mode high selects scan_clk at each lane's clock mux and holds the synchronized resets inactive.
set_case_analysis 1 [get_ports scan_mode]
# scan_en high selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every other port on scan_clk
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set inputs [get_ports {phy_rx_* tx_data_* tx_valid_* tx_start_* tx_hdr_* tx_os_* tx_seed_* tx_scramble_*
                       rx_seed_* rx_scramble_* rx_enable_* rx_hold_* scan_in}]
set_input_delay {*}$scan_outside -max 3000 $inputs
set_input_delay {*}$scan_outside -min 0 $inputs

set outputs [get_ports {phy_tx_* rx_data_* rx_valid_* rx_marker_* rx_up_* rx_ready_* rx_overflow_* rx_underflow_* scan_out}]
set_output_delay {*}$scan_outside -max 3000 $outputs
set_output_delay {*}$scan_outside -min 0 $outputs

# Resets
# core_rst_n and rx_rst_n_L stay asynchronous in this mode, and only reach the synchronizers, whose outputs
# scan_mode overrides. The bound keeps them as short as in functional mode, and hold means nothing here.
set resets [get_ports {core_rst_n rx_rst_n_*}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
