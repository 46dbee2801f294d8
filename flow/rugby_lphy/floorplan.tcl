# rugby_lphy floorplan: die, partitions, SRAMs, rows, taps and pins

set here [file dirname [info script]]
source $here/../common/stage.tcl
source $here/settings.tcl

read_physical_views
read_corner_liberty SS
read_verilog $::env(INPUT)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} { return [ord::dbu_to_microns $value] }
proc snap {value step} { return [expr {round($value / $step) * $step}] }

# Partitions in PHY bump order
# Each copy's place follows from the lane on its rx_clk_0 pin, so the row keeps
# lane 0 at the west whatever the instances are called.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set port [lindex [[[$inst findITerm rx_clk_0] getNet] getBTerms] 0]
  regexp {_(\d+)$} [$port getName] -> lane
  lappend partitions [list [expr {$lane / 2}] $inst]
}
set partitions [lsort -integer -index 0 $partitions]
set partition_count [llength $partitions]

set master [$db findMaster $partition_master]
set partition_width [um [$master getWidth]]
set partition_height [um [$master getHeight]]
set sram_width [um [[$db findMaster $sram_master] getWidth]]
set sram_height [um [[$db findMaster $sram_master] getHeight]]

# Die and core
set die_width [expr {2 * $edge_margin_x + $partition_count * $partition_width + ($partition_count - 1) * $channel_width}]
set die_width [expr {ceil($die_width / $macro_step_x - 1e-6) * $macro_step_x}]
set partition_y [expr {$core_margin + $buffer_strip}]
lassign [band_edges [expr {$partition_y + $partition_height}]] deskew_y crossing_y link_y
set die_height [expr {$link_y + $link_band + $core_margin}]
puts [format "die %.3f x %.3f, partitions %d of %.3f x %.3f" $die_width $die_height $partition_count $partition_width $partition_height]
puts [format "bands: partitions at %.2f, deskew at %.2f, crossing at %.2f, link layer at %.2f" $partition_y $deskew_y $crossing_y $link_y]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Partition row
set pitch [expr {$partition_width + $channel_width}]
foreach entry $partitions {
  lassign $entry index inst
  set x [snap [expr {$edge_margin_x + $index * $pitch}] $macro_step_x]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Deskew SRAMs
# Lane 2p's SRAM sits at the west end of partition p, mirrored so that its pins face
# east, and lane 2p+1's at the east end facing west. The lane comes from gen_lane[N]
# in the flattened instance name, which may carry escapes.
set m7_pitch [expr {$pitch / $m7_pairs_per_partition}]
set steps [expr {int(floor(($partition_width - $sram_width - 2 * $sram_inset_min) / $m7_pitch))}]
set sram_inset [expr {($partition_width - $sram_width - $steps * $m7_pitch) / 2}]
puts [format "SRAM inset %.3f, M7 pitch %.3f" $sram_inset $m7_pitch]
set sram_y [expr {ceil(($deskew_y + ($deskew_band - $sram_height) / 2) / $sram_step_y) * $sram_step_y}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {gen_lane\\?[\[.](\d+)} [$inst getName] -> lane]} {
    error "no lane in SRAM instance name [$inst getName]"
  }
  set partition [lindex $partitions [expr {$lane / 2}] 1]
  set partition_x [um [[$partition getBBox] xMin]]
  if {$lane % 2 == 0} {
    set x [expr {$partition_x + $sram_inset}]
    set orientation MY
  } else {
    set x [expr {$partition_x + $partition_width - $sram_inset - $sram_width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list [snap $x $macro_step_x] $sram_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Rows and taps
# Row pieces under 14 in the channels and beside the die edges are dropped, so no cell
# lands where a tap can't reach.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y \
  -row_min_width $row_min_width

# Pins under the partitions
# Each PHY pin on a partition's south edge gets its top port straight below it, on the
# same layer and track, so the wire between them runs straight up through the buffer
# strip.
foreach entry $partitions {
  set inst [lindex $entry 1]
  set south [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] != $south || [$iterm getNet] eq "NULL"} {
      continue
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    foreach port [[$iterm getNet] getBTerms] {
      place_pin -pin_name [$port getName] -layer $layer \
        -location [list [um [$box xCenter]] [expr {$pin_length / 2}]] \
        -pin_size [list [um [$box dx]] $pin_length]
    }
  }
}

# Track positions for the north edge
set track_grid [$block findTrackGrid [$tech findLayer $edge_pin_layer]]
set track_x [$track_grid getGridX]
set track_origin [um [lindex $track_x 0]]
set track_step [um [expr {[lindex $track_x 1] - [lindex $track_x 0]}]]
set north_y [expr {$die_height - $pin_length / 2}]
set pin_width [um [[$tech findLayer $edge_pin_layer] getWidth]]

proc place_north {name x} {
  set track [expr {$::track_origin + round(($x - $::track_origin) / $::track_step) * $::track_step}]
  place_pin -pin_name $name -layer $::edge_pin_layer -location [list $track $::north_y] \
    -pin_size [list $::pin_width $::pin_length]
}

# Lane columns
# A lane's column is the span of its PHY ports on the south edge.
set lane_columns {}
foreach port [$block getBTerms] {
  if {[regexp {^(phy_rx|phy_tx|rx_clk|tx_fclk|rx_rst_n)\S*_(\d+)(\[\d+\])?$} [$port getName] -> group lane] && [$port getFirstPinPlacementStatus] ne "NONE"} {
    set x [um [[$port getBBox] xCenter]]
    if {![dict exists $lane_columns $lane]} {
      dict set lane_columns $lane [list $x $x]
    }
    lassign [dict get $lane_columns $lane] low high
    dict set lane_columns $lane [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
  }
}

# Link-layer data that the centre's registers take
# A data bit that reaches the register of a centre output without a register of its own
# goes to the centre with it. ll_tx_data[63] reaches ll_tx_cfg_ready's register in the
# same cycle, and from its place over lane 0 that path was about 700 um long.
set centre_outputs {ll_tx_ready ll_tx_cfg_ready ll_rx_valid ll_rx_cfg}
set centre_data {}
foreach clock_pin [get_fanin -to [get_ports $centre_outputs] -startpoints_only] {
  set inputs [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"]
  foreach start [get_fanin -to $inputs -startpoints_only] {
    set name [get_full_name $start]
    if {[get_property $start is_port] && [string match ll_tx_data* $name] && $name ni $centre_data} {
      lappend centre_data $name
    }
  }
}
puts "link-layer data at the centre: $centre_data"

# Link-layer data above its lane
# Lane p carries bits 64p+63 to 64p in x16 without reversal, so those bits of ll_tx_data
# and ll_rx_data sit over lane p's column, interleaved, with the two ll_rx_flit_start
# bits of its 4-byte words beside their halves.
foreach lane [lsort -integer [dict keys $lane_columns]] {
  set names {}
  for {set bit 0} {$bit < 64} {incr bit} {
    if {$bit % 32 == 0} {
      lappend names "ll_rx_flit_start\[[expr {2 * $lane + $bit / 32}]\]"
    }
    set index [expr {64 * $lane + $bit}]
    if {"ll_tx_data\[$index\]" ni $centre_data} {
      lappend names "ll_tx_data\[$index\]"
    }
    lappend names "ll_rx_data\[$index\]"
  }
  lassign [dict get $lane_columns $lane] low high
  set step [expr {($high - $low) / ([llength $names] - 1)}]
  foreach name $names {
    place_north $name $low
    set low [expr {$low + $step}]
  }
}

# Scan ports above their partition
# Chains 2p, 2p+1 and 16+p run inside partition p, so their ports sit over the gap
# between its two lane columns, with one of the top's own chains beside them. The
# test controller is on the link-layer side of the die.
set top_chains {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [$port getName] -> kind index]} {
    set net [$port getNet]
    set to_partition 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
          set to_partition 1
        }
      }
    }
    if {!$to_partition} {
      dict lappend top_chains $index [$port getName]
    }
  }
}
set top_chain_indexes [lsort -integer [dict keys $top_chains]]
foreach entry $partitions {
  lassign $entry index inst
  set names {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^scan_(in|out)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach port [[$iterm getNet] getBTerms] {
        lappend names [$port getName]
      }
    }
  }
  set chain [lindex $top_chain_indexes $index]
  if {$chain ne ""} {
    lappend names {*}[dict get $top_chains $chain]
  }
  set west [lindex [dict get $lane_columns [expr {2 * $index}]] 1]
  set east [lindex [dict get $lane_columns [expr {2 * $index + 1}]] 0]
  set step [expr {($east - $west) / ([llength $names] + 1)}]
  set x $west
  foreach name [lsort -dictionary $names] {
    set x [expr {$x + $step}]
    place_north $name $x
  }
}

# Clock, reset and link-layer control at the middle
# core_clk enters at the centre of the north edge, where its trunk starts. The reset,
# the test controls and the link layer's single-bit handshakes go beside it, since their
# logic serves all sixteen lanes.
set centre_names {core_clk core_rst_n ll_tx_valid ll_tx_cfg ll_tx_ready ll_tx_cfg_ready ll_rx_valid ll_rx_cfg scan_clk scan_mode scan_en}
lappend centre_names {*}$centre_data
set middle [expr {$die_width / 2}]
set side 1
set offset 0
foreach name $centre_names {
  place_north $name [expr {$middle + $side * $offset * $macro_step_x}]
  if {$side > 0} {
    incr offset
  }
  set side [expr {-$side}]
}

# Every port must be placed by now
set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE" && [$port getSigType] ni {POWER GROUND}} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: [lrange $unplaced 0 20]"
}

# Scan flops
source $here/../common/scan_swap.tcl

report_design_area > $reports/floorplan_area.rpt
save_stage
