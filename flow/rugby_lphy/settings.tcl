# rugby_lphy layout settings, by stage (lengths in um)

set partition_master lphy_lane_pair
set sram_master fakeregfile_64x64

# Floorplan

# The die's long edge runs west to east, with the eight partitions in a row along the
# south edge in bump order. Its width is 8 partitions, 7 channels and two edge margins:
# 8 x 190.08 + 7 x 8.064 + 2 x 6.336 = 1589.76 for the planned partition. The width
# follows the partition's LEF, so only the channel and the margin are set here.
set channel_width 8.064
set edge_margin_x 6.336

# Partition origins go on this step in x, a common multiple of the M3, M5 and M7 track
# pitches (36, 48 and 64 nm), so that the partition's edge pins stay on the top's tracks.
set macro_step_x 0.576

# Bands from south to north, in rows of 0.27:
#   core margin     0.54   2 rows, room for pin access at the die edge
#   buffer strip    2.70  10 rows for the PHY port buffers under the partitions
#   partitions     41.04  planned; the floorplan takes the partition's LEF
#   deskew         32.40  SRAMs of 28.0 with 2.2 above and below
#   crossing       95.04  the lane map's 2,048 long nets on M4 and M6
#   link layer      5.40  ll_tx and ll_rx registers under their pins
#   core margin     0.54
# That is 177.66 in all for the planned partition.
set core_margin 0.54
set buffer_strip 2.70
set deskew_band 32.40
set crossing_band 95.04
set link_band 5.40

# Band edges above the partition row, whose north edge is rounded up to a row
proc band_edges {partition_top} {
  set deskew [expr {ceil($partition_top / $::row_height - 1e-6) * $::row_height}]
  set crossing [expr {$deskew + $::deskew_band}]
  return [list $deskew $crossing [expr {$crossing + $::crossing_band}]]
}

# The crossing band holds 95.04 / 0.048 = 1980 M4 and 95.04 / 0.064 = 1485 M6 tracks.
# Its eight M6 pairs, one every 10.8, take about 12 tracks each, and the router's adjustment
# of 0.25 leaves (1980 + 1485 - 96) x 0.75 = 2527 tracks for the 2,048 nets that cross
# the die's centre, 81% before local wiring and the clock trunk. M2 takes some of them
# as well.

# SRAMs sit at the outer ends of their partition, pins facing the lane's own logic in the
# middle, and each under a pair of M7 straps (see the power grid). Their inset from the
# partition's edges is at least 10.08, which keeps the two SRAMs beside a channel
# 2 x 10.08 + 8.064 = 28.2 apart and leaves row pieces of 14 or more at the die edges,
# and grows until both SRAMs of a partition fall on the M7 pitch. For the planned
# partition that is (190.08 - 8.36 - 7 x 22.016) / 2 = 13.80.
set sram_inset_min 10.08

# SRAM pins on M4 sit at 108 nm plus 96 nm steps from the macro's origin, so a y on a
# 2.16 step puts them on M4 tracks and the macro on a row boundary.
set sram_step_y 2.16

set row_height 0.27
set macro_halo_x 2.16
set macro_halo_y 0.54
set row_min_width 14.0
set tap_distance 25

# Pins
set edge_pin_layer M5
set pin_length 0.192

# Power grid

# Rails on M1 and M2, straps on M5 (vertical), M6 (horizontal) and M7 (vertical, also over
# the partitions, whose supply pins are on M6). The grid's pins are the M7 straps.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 2.7

# M6 straps run every 10.8 over the deskew band and the crossing. Thinned to 21.6 over the
# crossing, with M5 every 10.8, the top's grid dropped 2.5% at the middle of the band
# against its 1% share (run 10).
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m6_crossing_pitch 10.8

# Eighteen M7 pairs repeat with each partition, 198.144 / 18 = 11.008 apart (172 M7 tracks),
# placed so that one pair runs over the middle of every SRAM.
set m7_width 0.544
set m7_spacing 0.544
set m7_pairs_per_partition 18

# Straps over each SRAM on M5 join its M4 supply pins, and M6 pairs every 5.4 over it
# take its current of about 4 mA (2.7 mW) to the M7 pair above, so no M5 strap carries
# it more than 2.7 um.
set sram_strap_width 0.216
set sram_strap_pitch 2.16
set sram_m6_pitch 5.4

# V6 cuts need 45 nm of spacing, which pdngen's default arrays miss.
set m6_m7_cut_pitch {0.08 0.08}

# Placement
set place_density 0.45
set port_buffer BUFx4_ASAP7_75t_L
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set routing_adjustment 0.25

# Timing from the clock tree on, by mode and corner
set flow_modes {func shift}
set flow_corners {SS FF}

# Clock tree
# SLVT buffers throughout, the strongest at the root, which drives the trunk from the
# centre of the north edge toward both ends of the strip. They take about 60 ps off the
# insertion of an LVT tree (about 530 ps) for under 1% of the cells.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 40
set forward_delay_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set hold_margin 5
set estimate_hold_margin -40
set scan_input_hold_margin 35
set scan_input_hold_cell BUFx2_ASAP7_75t_R
set scan_input_hold_step 11.0

# The partitions' trunk runs 5 above the bottom of the crossing band, with SLVT clock
# inverters at most 100 apart, so that a branch of 99 (half the partition pitch) has
# none of its own. An inverter stage is about a third faster than a buffer.
set trunk_offset 5.0
set trunk_cell CKINVDCx20_ASAP7_75t_SL
set trunk_spacing 100.0

# Balance of the two levels of core_clk, in steps of one buffer of about 22 ps at a
# level's root: coarse on estimates after the tree, fine on extracted wires.
set balance_buffer BUFx4_ASAP7_75t_SL
set balance_step_delay 22.0
set coarse_balance_tolerance 60.0
set balance_tolerance 30.0
set balance_steps 6

# Global route
# Sign-off read 22 ps less slack than the flow on the 700 um path from an ll_tx input
# register over lane 0 to ll_tx_cfg_ready's register at the centre.
set routed_setup_margin 25

# Route
# The second route moves some wires after the repair on extracted ones.
set route_setup_margin 40

# Fill
# Each threshold flavour has its own implant, so every flavour's spacers are offered.
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx10_ASAP7_75t_L DECAPx10_ASAP7_75t_SL}
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Supply at the slow corner and SRAM power, for the drop analysis
set supply_voltage 0.63
set sram_power 2.7e-3

# Scan
# The top's own flops, all on core_clk, form the chains that are not wired to a
# partition, one over each partition from west to east, each run in columns.
set scan_columns 8
set synchronizer_first_stages {*.stage_first*}
