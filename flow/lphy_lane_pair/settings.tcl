# lphy_lane_pair sizes, margins and layers, by stage

# Floorplan
# Eight copies and seven channels of at most 10 um fill the 1,590 um strip. The width
# is rounded up to a multiple of 0.432 um (8 sites, 9 tracks of M4 and M5), so every
# copy sits on the same tracks, and the channels come out at 9.91 um.
set strip_width 1590.0
set copies 8
set channel_max 10.0
set width_grid 0.432
set die_width [expr {ceil(($strip_width - ($copies - 1) * $channel_max) / $copies / $width_grid)}]
set die_width [expr {round($die_width * $width_grid * 1000) / 1000.0}]
set core_margin_x 1.08
set core_margin_y 1.08

# The outline is fixed at RTL freeze from the routed partition, in which the clock
# trees and the hold repair of both modes took the cells from 2,128 um2 after synthesis
# and scan swap to 2,704 um2. At the specification's 58% utilization that needs 4,662
# um2 of core, or 24.81 um of height over the core's 187.92 um width, so 92 rows. With
# them the routed partition came out at 57.9%, and 58.2% with its taps, so the core
# takes the next pair of rows: 94 rows (25.38 um) and a die 27.54 um high.
set core_rows 94

# Kit cells of the RTL that stay as they are: clock gates, the rx_clk muxes and the
# matched delay of each forwarded clock
set kept_cells {*.u_icg *u_rx_clk_mux_*.u_* *u_clock_forward_*.u_*}

# Pins
# PHY side on the south edge, core side on the north edge, all on M5. Lane 0 takes the
# western half. In each half the receive pins take the western quarter and the
# transmit pins the eastern one, on both edges, so data runs straight across. A group's
# clock sits in the middle of its pins, and the common core pins take 8 um at the
# middle of the north edge. Each group is spread evenly over its span, in order.
set pin_layer M5
set lane_width [expr {$die_width / 2}]
set quarter [expr {$die_width / 4}]
set gap 2.0
set common_half 4.0
set pin_groups {}
foreach lane {0 1} {
  set west [expr {$lane * $lane_width}]
  set middle [expr {$west + $quarter}]
  set east [expr {$west + $lane_width}]
  set north_west [expr {$lane == 1 ? $west + $common_half : $west + $gap}]
  set north_east [expr {$lane == 0 ? $east - $common_half : $east - $gap}]
  lappend pin_groups [list south [expr {$west + $gap}] [expr {$middle - $gap / 2}] rx_clk_$lane \
    [list phy_rx_data_$lane phy_rx_hdr_$lane phy_rx_valid_$lane phy_rx_start_$lane rx_rst_n_$lane]]
  lappend pin_groups [list south [expr {$middle + $gap / 2}] [expr {$east - $gap}] tx_fclk_$lane \
    [list phy_tx_data_$lane phy_tx_hdr_$lane phy_tx_valid_$lane phy_tx_start_$lane]]
  lappend pin_groups [list north $north_west [expr {$middle - $gap / 2}] {} \
    [list rx_data_$lane rx_valid_$lane rx_marker_$lane rx_up_$lane rx_ready_$lane \
      rx_overflow_$lane rx_underflow_$lane rx_seed_$lane rx_scramble_$lane rx_enable_$lane \
      rx_hold_$lane]]
  lappend pin_groups [list north [expr {$middle + $gap / 2}] $north_east {} \
    [list tx_data_$lane tx_valid_$lane tx_start_$lane tx_hdr_$lane tx_os_$lane \
      tx_seed_$lane tx_scramble_$lane]]
}
lappend pin_groups [list north [expr {$lane_width - $common_half}] [expr {$lane_width + $common_half}] \
  core_clk {core_rst_n scan_mode scan_en scan_in scan_out scan_clk}]

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
set supply_pin_layer M6

# Taps
set tap_distance 25

# Placement
set place_density 0.66
set port_buffer BUFx3_ASAP7_75t_L

# A lane's 68 transmit launch flops (1.35 um each) share its 44.5 um of pins, so they
# take three rows, counted from the core's south edge. Row 0 is left to the port buffers.
set launch_rows {1 2 3}

# Scan
# Chain k runs from scan_in[k] to scan_out[k] and holds the flops of the k-th clock.
set scan_chain_clocks {rx_clk_0 rx_clk_1 core_clk}
set scan_band_height 5.4
set synchronizer_first_stages {*_sync.stage_first*}

# Clock tree
# The tree is built with both corners' libraries loaded and repaired in both modes at
# both corners. The rx clock muxes go into the row above the port buffers, beside
# their pins.
set closing_modes {func shift}
set closing_corners {SS FF}
set rx_mux_row 1
set clock_buffer BUFx12_ASAP7_75t_L
set capture_buffer BUFx24_ASAP7_75t_L
set launch_delay_buffer BUFx4_ASAP7_75t_R
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 64
set clock_cluster_diameter 60
set clock_max_skew 30
set clock_max_slew 50
set setup_margin 10
set hold_margin 5
set hold_buffer_percent 50

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set routing_adjustment 0.25
set route_seed 0
set routed_setup_margin 0
set routed_hold_margin 2

# Fill
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
