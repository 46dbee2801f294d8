# lphy_lane_pair in functional mode (ps, fF)

set lanes {0 1}

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]

# rx_clk, one per lane
# The period is the fast limit of the PHY's clock, 1 GHz plus 300 ppm.
foreach lane $lanes {
    create_clock -name rx_clk_$lane -period 999.7 [get_ports rx_clk_$lane]
}

# tx_fclk, one per lane
foreach lane $lanes {
    # The forwarded clock is core_clk inverted, so its rising edge sits in the middle of the data eye at the PHY.
    create_generated_clock -name tx_fclk_$lane -source [get_ports core_clk] -divide_by 1 -invert [get_ports tx_fclk_$lane]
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
# scan_mode low selects rx_clk at each lane's clock mux and lets the synchronized resets act.
set_case_analysis 0 [get_ports scan_mode]
# The flow can set ::leave_scan_en_free to 1, so that placement and repair also see the shift paths.
if {![info exists ::leave_scan_en_free] || !$::leave_scan_en_free} {
    # scan_en low selects the functional input of every scan flop and leaves the clock gates to their enables.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Timing views are written with ::timing_view set to 1, which leaves the clock ports undriven,
# because the model would otherwise add the driver's delay to every arc.
if {[info exists ::timing_view] && $::timing_view} {
    set driven [all_inputs -no_clocks]
} else {
    set driven [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven
set_load 10 [all_outputs]

# PHY receive, at the pins against the lane's rx_clk
foreach lane $lanes {
    set phy_inputs [get_ports phy_rx_*_$lane]
    set_input_delay -clock rx_clk_$lane -max 400 $phy_inputs
    set_input_delay -clock rx_clk_$lane -min 120 $phy_inputs
}

# PHY transmit, at the pins against the lane's tx_fclk
foreach lane $lanes {
    set phy_outputs [get_ports phy_tx_*_$lane]
    set_output_delay -clock tx_fclk_$lane -max 400 $phy_outputs
    set_output_delay -clock tx_fclk_$lane -min -100 $phy_outputs
}

# Budgets below count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Top side, registered here, with 60% of the period outside
# The core side's scan chain is the last, scan_in[2] to scan_out[2].
set core_outside [at_mean_arrival core_clk]

set top_inputs {tx_data_* tx_valid_* tx_start_* tx_hdr_* tx_os_* tx_seed_* tx_scramble_*
                rx_seed_* rx_scramble_* rx_enable_* rx_hold_* scan_in[2]}
if {[info exists ::leave_scan_en_free] && $::leave_scan_en_free} {
    lappend top_inputs scan_en
}
set top_inputs [get_ports $top_inputs]
set_input_delay {*}$core_outside -max 600 $top_inputs
set_input_delay {*}$core_outside -min 0 $top_inputs

set top_outputs [get_ports {rx_data_* rx_valid_* rx_marker_* rx_up_* rx_ready_* rx_overflow_* rx_underflow_* scan_out[2]}]
set_output_delay {*}$core_outside -max 600 $top_outputs
set_output_delay {*}$core_outside -min 0 $top_outputs

# Receive scan chains, scan_in[L] to scan_out[L], on the lane's rx_clk with 60% of the period outside
foreach lane $lanes {
    set lane_outside [at_mean_arrival rx_clk_$lane]
    set_input_delay {*}$lane_outside -max 600 [get_ports "scan_in\[$lane\]"]
    set_input_delay {*}$lane_outside -min 0 [get_ports "scan_in\[$lane\]"]
    set_output_delay {*}$lane_outside -max 600 [get_ports "scan_out\[$lane\]"]
    set_output_delay {*}$lane_outside -min 0 [get_ports "scan_out\[$lane\]"]
}

# Resets
# core_rst_n and rx_rst_n_L are asserted at any time and released through a synchronizer in their own domain.
# A bound of one period keeps the wires to the synchronizers short, and hold means nothing on an asynchronous input.
set resets [get_ports {core_rst_n rx_rst_n_*}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Between core_clk and each lane's rx_clk
# The elastic buffer's Gray pointers and the status and event synchronizers cross here. The bound of 800 ps,
# less than a period, keeps the bits of a pointer within one cycle of each other at the far side. Hold means
# nothing between unrelated clocks.
foreach lane $lanes {
    set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk_$lane]
    set_max_delay 800 -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk_$lane]
    set_false_path -hold -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
}

# Lane settings from the top into rx_clk
# rx_seed and rx_scramble change only while their lane is stopped, and the lane starts to use them only after
# its enable has passed a two-flop synchronizer, itself fed by rx_enable, so none of them needs to arrive within
# a period. Their bound of two
# periods only keeps the wires short. It counts from the top's edge at the input delay's reference pin, which
# already carries the tree's mean insertion.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rx_seed_* rx_scramble_* rx_enable_*}] \
    -to [get_clocks rx_clk_*]
