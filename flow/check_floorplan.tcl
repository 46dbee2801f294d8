# Floorplan and scan targets of a placed level, held against its settings

source [file join [file dirname [info script]] common stage.tcl]
source $::env(SETTINGS)

# The specification's targets
set targets {
  lphy_lane_pair {utilization 0.58 channel_max 10.0 strip_width 1590.0 top_layer M6}
  rugby_lphy {partitions 8 channel_max 10.0 top_layer M7 own_chains {24 25 26 27 28 29 30 31}}
}
set target [dict get $targets $design]
set is_top [info exists partition_master]

read_db $::env(INPUT)
read_corner_liberty SS
read_constraints $::env(SDC_FILE)

# A known fault may be put in first, to show that the check finds it.
foreach file [env_list CHECK_CASE] {
  source $file
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set results {}

proc judge {item ok detail} {
  lappend ::results [list $item $ok $detail]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

proc first_pin_box {term} {
  return [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
}

proc passes_through {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne {} && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# The next links of a scan chain after a net, through buffers and inverters: SI pins, a
# scan output or a partition's scan input. Functional loads are passed over.
proc chain_successors {net} {
  set found {}
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} {
      lappend found [list port [$term getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
      lappend found [list block $iterm]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[passes_through $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[chain_successors [$out getNet]]
        }
      }
    }
  }
  return $found
}

# The first driver behind a net that is neither a buffer nor an inverter
proc driver_behind {net} {
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {} || ![passes_through [$driver getInst]]} {
      return $driver
    }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

# The partition pin that a top port feeds or is fed by, through buffers and inverters
proc partition_pin {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[$term getIoType] eq "OUTPUT"} {
    set driver [driver_behind $net]
    if {$driver ne {} && [[$driver getInst] isBlock]} {
      return $driver
    }
    return {}
  }
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst isBlock]} {
        lappend found $iterm
      } elseif {[passes_through $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : {}}]
}

# Partitions of the top, by the pair of lanes on their rx_clk_0 pin
set partitions {}
if {$is_top} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set port [lindex [[[$inst findITerm rx_clk_0] getNet] getBTerms] 0]
      regexp {_(\d+)$} [$port getName] -> lane
      dict set partitions [expr {$lane / 2}] $inst
    }
  }
}

# Utilization: cells and taps over the core, fill and decap left out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[$inst isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core getDX]] * [um [$core getDY]]}]
if {$is_top} {
  # The top's cells fill what the macros leave of the core, up to the placement density.
  set used [expr {$cell_area / ($core_area - $macro_area)}]
  judge utilization/placed [expr {$used <= $place_density}] \
    [format "%.1f%% of the core beside the macros, at most %.1f%%" [expr {100 * $used}] \
      [expr {100 * $place_density}]]
} else {
  # The outline is sized for the routed partition, so the placed one must stay below the
  # target, with room for the clock trees and hold repair.
  set used [expr {($cell_area + $macro_area) / $core_area}]
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  judge utilization/outline [expr {abs([um [$core getDY]] - $core_rows * $row_height) < 0.0005}] \
    [format "core %.2f um high, %d rows of %.2f um" [um [$core getDY]] $core_rows $row_height]
  judge utilization/placed [expr {$used <= [dict get $target utilization]}] \
    [format "%.1f%% of the core, at most %.1f%%" [expr {100 * $used}] \
      [expr {100 * [dict get $target utilization]}]]
}

# Outline and keep-outs
if {$is_top} {
  set margins_ok 1
  foreach edge {xMin yMin} {
    if {abs([um [expr {[$core $edge] - [$die $edge]}]] - $core_margin) > 0.0005} {
      set margins_ok 0
    }
  }
  foreach edge {xMax yMax} {
    if {abs([um [expr {[$die $edge] - [$core $edge]}]] - $core_margin) > 0.0005} {
      set margins_ok 0
    }
  }
  judge keepout/core_margin $margins_ok "core $core_margin um inside the die on every side"

  # Partitions in a row in bump order, lane 0 at the west, apart by the channel
  set channels {}
  set order_ok 1
  set row_ok 1
  set previous {}
  foreach index [lsort -integer [dict keys $partitions]] {
    set box [[dict get $partitions $index] getBBox]
    if {$previous ne {}} {
      lappend channels [format "%.3f" [um [expr {[$box xMin] - [$previous xMax]}]]]
      if {[$box xMin] < [$previous xMax]} {
        set order_ok 0
      }
      if {[$box yMin] != [$previous yMin]} {
        set row_ok 0
      }
    }
    set previous $box
  }
  judge outline/partition_order [expr {$order_ok && $row_ok && [dict size $partitions] == [dict get $target partitions]}] \
    "[dict size $partitions] partitions, west to east by lane pair, in one row"
  set channel_max [dict get $target channel_max]
  set channels_ok 1
  foreach channel $channels {
    if {$channel < 0 || $channel > $channel_max || abs($channel - $channel_width) > 0.0005} {
      set channels_ok 0
    }
  }
  judge outline/channels $channels_ok \
    "channels [lsort -unique $channels] um, set to $channel_width, at most $channel_max"
} else {
  judge outline/width [expr {abs([um [$die getDX]] - $die_width) < 0.0005}] \
    [format "die %.3f x %.3f um, width set to %.3f" [um [$die getDX]] [um [$die getDY]] $die_width]
  set channel [expr {([dict get $target strip_width] - $copies * $die_width) / ($copies - 1)}]
  judge outline/channels [expr {$channel >= 0 && $channel <= [dict get $target channel_max]}] \
    [format "%d copies leave channels of %.2f um, at most %.1f" $copies $channel \
      [dict get $target channel_max]]
  set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$core xMax]}]] \
    [um [expr {[$core yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
  set margins_ok 1
  foreach margin $margins expected [list $core_margin_x $core_margin_x $core_margin_y $core_margin_y] {
    if {abs($margin - $expected) > 0.0005} {
      set margins_ok 0
    }
  }
  judge keepout/core_margin $margins_ok "west, east, south and north margins $margins um"
}

set outside 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
judge keepout/cells_in_core [expr {$outside == 0}] "$outside cells outside the core"

if {$is_top} {
  set halo_x [expr {round($macro_halo_x * $dbu)}]
  set halo_y [expr {round($macro_halo_y * $dbu)}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    foreach box $macro_boxes {
      if {[$cell xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$cell xMax] &&
          [$cell yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$cell yMax]} {
        incr intruders
        break
      }
    }
  }
  judge keepout/macro_halo [expr {$intruders == 0}] \
    "$intruders cells within $macro_halo_x um (x) or $macro_halo_y um (y) of a macro"
}

# Pin sides
proc position_along {box edge} {
  if {$edge in {south north}} {
    return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set grouped {}
if {$is_top} {
  # PHY ports straight under the partition pin that each one feeds or is fed by, on its
  # layer, so the wire between them runs straight up
  set aligned 0
  set misaligned {}
  set lane_columns {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set partition_pin [partition_pin $term]
    if {$partition_pin eq {} || [[$partition_pin getBBox] yMin] != [[[$partition_pin getInst] getBBox] yMin]} {
      continue
    }
    dict set grouped [$term getName] 1
    set box [first_pin_box $term]
    set pin_box [$partition_pin getBBox]
    set mpin [lindex [[$partition_pin getMTerm] getMPins] 0]
    set pin_layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    if {[$box yMin] == [$die yMin] && [$box xCenter] == [$pin_box xCenter] &&
        [[$box getTechLayer] getName] eq $pin_layer} {
      incr aligned
    } else {
      lappend misaligned [$term getName]
    }
    if {[regexp {_(\d+)(\[\d+\])?$} [$term getName] -> lane]} {
      set x [um [$box xCenter]]
      if {![dict exists $lane_columns $lane]} {
        dict set lane_columns $lane [list $x $x]
      }
      lassign [dict get $lane_columns $lane] low high
      dict set lane_columns $lane [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    }
  }
  judge pins/phy_under_partitions [expr {[llength $misaligned] == 0 && $aligned > 0}] \
    "$aligned south ports under their partition pins; misplaced: [lrange $misaligned 0 7]"

  # Link-layer data over the lane that carries it in x16 without reversal, give or take
  # the track to which each pin is moved
  set tracks_x [[$block findTrackGrid [$tech findLayer $edge_pin_layer]] getGridX]
  set track [um [expr {[lindex $tracks_x 1] - [lindex $tracks_x 0]}]]
  # A data bit that reaches a centre output's register in the same cycle belongs with the
  # centre pins, and is judged there.
  set centre_data {}
  foreach clock_pin [get_fanin -to [get_ports {ll_tx_ready ll_tx_cfg_ready ll_rx_valid ll_rx_cfg}] -startpoints_only] {
    set inputs [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"]
    foreach start [get_fanin -to $inputs -startpoints_only] {
      if {[get_property $start is_port] && [string match ll_tx_data* [get_full_name $start]]} {
        lappend centre_data [get_full_name $start]
      }
    }
  }
  set centre_data [lsort -unique $centre_data]

  set north_ok 0
  set wrong {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {$name in $centre_data} {
      continue
    }
    if {[regexp {^ll_(tx|rx)_data\[(\d+)\]$} $name -> direction bit]} {
      set lane [expr {$bit / 64}]
    } elseif {[regexp {^ll_rx_flit_start\[(\d+)\]$} $name -> word]} {
      set lane [expr {$word / 2}]
    } else {
      continue
    }
    dict set grouped $name 1
    set box [first_pin_box $term]
    set x [um [$box xCenter]]
    lassign [dict get $lane_columns $lane] low high
    if {[$box yMax] == [$die yMax] && [[$box getTechLayer] getName] eq $edge_pin_layer &&
        $x >= $low - $track && $x <= $high + $track} {
      incr north_ok
    } else {
      lappend wrong $name
    }
  }
  judge pins/link_layer_over_lanes [expr {[llength $wrong] == 0 && $north_ok > 0}] \
    "$north_ok data and flit-start pins on the north edge over their lane on $edge_pin_layer; misplaced: [lrange $wrong 0 7]"

  # Scan ports over the partition whose chains they carry
  set wrong {}
  set count 0
  foreach term [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$term getName] -> kind chain]} {
      continue
    }
    dict set grouped [$term getName] 1
    incr count
    set index [expr {$chain < 16 ? $chain / 2 : ($chain < 24 ? $chain - 16 : $chain - 24)}]
    set low [lindex [dict get $lane_columns [expr {2 * $index}]] 1]
    set high [lindex [dict get $lane_columns [expr {2 * $index + 1}]] 0]
    set box [first_pin_box $term]
    set x [um [$box xCenter]]
    if {[$box yMax] != [$die yMax] || $x < $low || $x > $high} {
      lappend wrong [$term getName]
    }
  }
  judge pins/scan_over_partitions [expr {[llength $wrong] == 0 && $count > 0}] \
    "$count scan ports on the north edge between their partition's lane columns; misplaced: [lrange $wrong 0 7]"

  # Clock, reset and link-layer control at the middle of the north edge
  set centre_names {core_clk core_rst_n ll_tx_valid ll_tx_cfg ll_tx_ready ll_tx_cfg_ready ll_rx_valid ll_rx_cfg scan_clk scan_mode scan_en}
  lappend centre_names {*}$centre_data
  set middle [um [$die xCenter]]
  set reach [expr {[llength $centre_names] * $macro_step_x}]
  set wrong {}
  foreach name $centre_names {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      lappend wrong "$name missing"
      continue
    }
    dict set grouped $name 1
    set box [first_pin_box $term]
    if {[$box yMax] != [$die yMax] || abs([um [$box xCenter]] - $middle) > $reach} {
      lappend wrong $name
    }
  }
  set clock_box [first_pin_box [$block findBTerm core_clk]]
  judge pins/centre [expr {[llength $wrong] == 0}] \
    [format "%d pins within %.2f um of the middle, core_clk at %.3f um of %.3f; misplaced: %s" \
      [llength $centre_names] $reach [um [$clock_box xCenter]] $middle [lrange $wrong 0 7]]
} else {
  foreach group $pin_groups {
    lassign $group edge span_start span_end clock ports
    set names [port_names $ports]
    if {$clock ne {}} {
      lappend names $clock
    }
    set misplaced {}
    set data_span {}
    foreach name $names {
      dict set grouped $name 1
      set box [first_pin_box [$block findBTerm $name]]
      set layer [[$box getTechLayer] getName]
      switch $edge {
        south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
        north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
        west {set on_edge [expr {[$box xMin] == [$die xMin]}]}
        east {set on_edge [expr {[$box xMax] == [$die xMax]}]}
      }
      set along [position_along $box $edge]
      if {!$on_edge || $layer ne $pin_layer || $along < $span_start || $along > $span_end} {
        lappend misplaced $name
      }
      if {$name ne $clock} {
        lappend data_span $along
      }
    }
    set item "pins/[lindex $ports 0]"
    judge $item [expr {[llength $misplaced] == 0}] \
      [format "%d pins on the %s edge in %.2f to %.2f um on %s; misplaced: %s" [llength $names] \
        $edge $span_start $span_end $pin_layer [lrange $misplaced 0 7]]
    if {$clock ne {}} {
      set box [first_pin_box [$block findBTerm $clock]]
      set along [position_along $box $edge]
      set data_span [lsort -real $data_span]
      judge pins/$clock [expr {$along > [lindex $data_span 0] && $along < [lindex $data_span end]}] \
        [format "at %.2f um, among its pins from %.2f to %.2f um" $along [lindex $data_span 0] \
          [lindex $data_span end]]
    }
  }
}
set stray {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && ![dict exists $grouped [$term getName]]} {
    lappend stray [$term getName]
  }
}
judge pins/all_grouped [expr {[llength $stray] == 0}] "ports in no group: [lrange $stray 0 7]"

# Macro orientation
if {$is_top} {
  # Partitions as drawn. Each SRAM sits over its partition at its lane's end, lane 2p's
  # at the west and lane 2p+1's at the east, with its pins facing the partition's middle.
  set wrong {}
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $partition_master} {
      incr count
      if {[$inst getOrient] ne "R0"} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
    } elseif {$master eq $sram_master} {
      incr count
      if {![regexp {gen_lane\\?[\[.](\d+)} [$inst getName] -> lane]} {
        lappend wrong "[$inst getName] has no lane"
        continue
      }
      set partition [[dict get $partitions [expr {$lane / 2}]] getBBox]
      set box [$inst getBBox]
      set pins_x {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend pins_x [[$iterm getBBox] xCenter]
        }
      }
      set pins_mean [expr {[tcl::mathop::+ {*}$pins_x] / double([llength $pins_x])}]
      if {$lane % 2 == 0} {
        set ok [expr {$pins_mean > [$box xCenter] && [$box xCenter] < [$partition xCenter]}]
      } else {
        set ok [expr {$pins_mean < [$box xCenter] && [$box xCenter] > [$partition xCenter]}]
      }
      if {!$ok || [$box xMin] < [$partition xMin] || [$box xMax] > [$partition xMax] ||
          [$box yMin] < [$partition yMax]} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
    }
  }
  judge macros/orientation [expr {[llength $wrong] == 0 && $count == 3 * [dict get $target partitions]}] \
    "$count macros; wrong: [lrange $wrong 0 7]"
} elseif {[info exists macro_orientations]} {
  set wrong {}
  set count 0
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    incr count
    dict for {pattern orients} $macro_orientations {
      if {[string match $pattern [$inst getName]] && [$inst getOrient] ni $orients} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
    }
  }
  judge macros/orientation [expr {[llength $wrong] == 0}] "$count macros; wrong: [lrange $wrong 0 7]"
}

# Scan chains
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 0
  }
}

set own_chains {}
set chain_clocks {}
if {$is_top} {
  # Chains of the partitions pass straight through to their pins: chain N below 16 is
  # lane N's receive side and 16 + p the core side of partition p.
  set wrong {}
  foreach name [port_names scan_in] {
    regexp {\[(\d+)\]$} $name -> chain
    set successors [chain_successors [[$block findBTerm $name] getNet]]
    if {[llength $successors] == 1 && [lindex $successors 0 0] eq "block"} {
      set iterm [lindex $successors 0 1]
      set index [expr {$chain < 16 ? $chain / 2 : $chain - 16}]
      set pin [expr {$chain < 16 ? $chain % 2 : 2}]
      set driver [driver_behind [[$block findBTerm "scan_out\[$chain\]"] getNet]]
      if {[$iterm getInst] ne [dict get $partitions $index] ||
          [[$iterm getMTerm] getName] ne "scan_in\[$pin\]" || $driver eq {} ||
          [$driver getInst] ne [$iterm getInst] || [[$driver getMTerm] getName] ne "scan_out\[$pin\]"} {
        lappend wrong $chain
      }
    } else {
      lappend own_chains $chain
    }
  }
  judge scan/partition_chains [expr {[llength $wrong] == 0}] \
    "[expr {[llength [port_names scan_in]] - [llength $own_chains]}] chains through the partitions; wrong: [lrange $wrong 0 7]"
  judge scan/own_chains [expr {$own_chains eq [lsort -integer [dict get $target own_chains]]}] \
    "the top's own chains are [lsort -integer $own_chains], expected [dict get $target own_chains]"
  foreach chain $own_chains {
    lappend chain_clocks core_clk
  }
} else {
  set chain_count [llength [port_names scan_in]]
  judge scan/count [expr {$chain_count == [llength $scan_chain_clocks] &&
      $chain_count == [llength [port_names scan_out]]}] \
    "$chain_count scan inputs, [llength [port_names scan_out]] scan outputs, [llength $scan_chain_clocks] clock roots"
  for {set k 0} {$k < $chain_count} {incr k} {
    lappend own_chains $k
  }
  set chain_clocks $scan_chain_clocks
}

set synchronizers 0
foreach inst [dict keys $scan_flops] {
  foreach pattern $synchronizer_first_stages {
    if {[string match $pattern [$inst getName]]} {
      incr synchronizers
    }
  }
}
judge scan/synchronizers_known [expr {$synchronizers > 0}] \
  "$synchronizers flops match the first stages $synchronizer_first_stages"

foreach k $own_chains clock $chain_clocks {
  set on_clock {}
  foreach cell [all_registers -clock $clock -cells] {
    dict set on_clock [sta::sta_to_db_inst $cell] 1
  }
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set foreign {}
  set last {}
  set fault {}
  while {$fault eq {}} {
    set next [expr {$net eq "NULL" ? {} : [chain_successors $net]}]
    if {[llength $next] != 1} {
      set fault "[llength $next] successors after [expr {$last eq {} ? "scan_in\[$k\]" : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$k\]"} {
        set fault "ends at $object"
      }
      break
    }
    if {$kind eq "block"} {
      set fault "reaches [[$object getInst] getName]"
      break
    }
    if {[dict get $scan_flops $object]} {
      set fault "passes [$object getName] twice"
      break
    }
    dict set scan_flops $object 1
    if {![dict exists $on_clock $object]} {
      lappend foreign [$object getName]
    }
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
  }
  judge scan/chain_$k [expr {$fault eq {}}] "$length flops from scan_in\[$k\] [expr {$fault eq {} ? "to scan_out\[$k\]" : $fault}]"
  judge scan/chain_${k}_clock [expr {[llength $foreign] == 0}] \
    "[llength $foreign] flops not on $clock: [lrange $foreign 0 3]"
  set ends_on_synchronizer 0
  if {$last ne {}} {
    foreach pattern $synchronizer_first_stages {
      if {[string match $pattern [$last getName]]} {
        set ends_on_synchronizer 1
      }
    }
  }
  judge scan/chain_${k}_end [expr {$last ne {} && !$ends_on_synchronizer}] \
    "ends on [expr {$last eq {} ? "nothing" : [$last getName]}]"
}
set unchained {}
dict for {inst seen} $scan_flops {
  if {!$seen} {
    lappend unchained [$inst getName]
  }
}
judge scan/all_chained [expr {[llength $unchained] == 0}] \
  "[dict size $scan_flops] scan flops, [llength $unchained] on no chain: [lrange $unchained 0 3]"

# Routing layers
set top [layer_number [dict get $target top_layer]]
if {$is_top} {
  set highest $max_routing_layer
  set layer_setting "routing layers $min_routing_layer to $max_routing_layer"
  set supply_pin_layer [dict get $target top_layer]
} else {
  set highest [lindex [split $signal_layers -] 1]
  set layer_setting "signal layers $signal_layers"
}
judge layers/setting [expr {[layer_number $highest] == $top}] \
  "$layer_setting, top layer [dict get $target top_layer]"
set above {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top} {
        lappend above "[$term getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
        lappend above "[$net getName] grid on [$layer getName]"
        break
      }
    }
  }
}
judge layers/used [expr {[llength $above] == 0}] "shapes above [dict get $target top_layer]: [lrange $above 0 3]"
set supply_pins_ok 1
set supply_pins 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        incr supply_pins
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          set supply_pins_ok 0
        }
      }
    }
  }
}
judge layers/supply_pins [expr {$supply_pins_ok && $supply_pins > 0}] "$supply_pins supply pin shapes on $supply_pin_layer"

# Verdict
set failed 0
foreach result $results {
  lassign $result item ok detail
  puts [format "%-5s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failed
  }
}
if {$failed > 0} {
  puts "check_floorplan: $failed of [llength $results] checks failed"
  exit 1
}
puts "check_floorplan: all [llength $results] checks passed"
