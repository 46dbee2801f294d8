# rugby_lphy in functional mode (ps, fF)

set lanes {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}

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
# The deskew SRAM has a typical view only, so its delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Test controls
# scan_mode low selects core_clk at the top's clock mux and rx_clk in every partition, and lets the
# synchronized resets act.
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

# Link layer
set core_outside [at_mean_arrival core_clk]

set link_inputs [get_ports -filter "direction == input" ll_*]
if {[info exists ::leave_scan_en_free] && $::leave_scan_en_free} {
    lappend link_inputs {*}[get_ports scan_en]
}
set_input_delay {*}$core_outside -max 500 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs

set link_outputs [get_ports -filter "direction == output" ll_*]
set_output_delay {*}$core_outside -max 500 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# Scan chains, 250 ps outside
# The scan ports carry no data in func mode (scan_en and scan_mode are 0), so the chip's test logic
# holds them to a quarter period rather than the link layer's half period.
# Chain N below 16 is lane N's receive side, on rx_clk_N, and the others run on core_clk.
for {set chain 0} {$chain < 32} {incr chain} {
    if {$chain < 16} {
        set outside [at_mean_arrival rx_clk_$chain]
    } else {
        set outside $core_outside
    }
    set_input_delay {*}$outside -max 250 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 250 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Resets
# core_rst_n and rx_rst_n_N are asserted at any time and released through a synchronizer in their own domain,
# which for rx_rst_n_N sits in the partition. A bound of one period keeps the wires short, and hold means
# nothing on an asynchronous input.
set resets [get_ports {core_rst_n rx_rst_n_*}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Between core_clk and each lane's rx_clk, at the partitions' pins
# rx_enable, rx_seed and rx_scramble cross into rx_clk inside the partition, whose timing view checks them
# against rx_clk at its pins. They change only while their lane is stopped, so no period applies to them. The
# bound of 800 ps from the launching edge, the one that the partition puts on its own Gray pointers, keeps the
# wires to those pins short, well inside the partition's 2000 ps on the same inputs. Hold means nothing between
# unrelated clocks.
foreach lane $lanes {
    set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk_$lane]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk_$lane]
}
