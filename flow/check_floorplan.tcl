# Floorplan and scan targets of a placed level, held against its settings

source [file join [file dirname [info script]] common stage.tcl]
source $::env(SETTINGS)

# The specification's targets
set targets {
  lphy_lane_pair {utilization 0.58 channel_max 10.0 strip_width 1590.0 top_layer M6}
  rugby_lphy {top_layer M7}
}
set target [dict get $targets $design]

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
set used [expr {($cell_area + $macro_area) / $core_area}]
if {[dict exists $target utilization]} {
  judge utilization/setting [expr {abs($utilization - [dict get $target utilization]) < 1e-6}] \
    "floorplan utilization $utilization, target [dict get $target utilization]"
}
judge utilization/placed [expr {$used >= $utilization - 0.01 && $used <= $place_utilization_max}] \
  [format "%.1f%% of the core, allowed %.1f%% to %.1f%%" [expr {100 * $used}] \
    [expr {100 * ($utilization - 0.01)}] [expr {100 * $place_utilization_max}]]

# Outline and keep-outs
judge outline/width [expr {abs([um [$die getDX]] - $die_width) < 0.0005}] \
  [format "die %.3f x %.3f um, width set to %.3f" [um [$die getDX]] [um [$die getDY]] $die_width]
if {[dict exists $target strip_width]} {
  set channel [expr {([dict get $target strip_width] - $copies * $die_width) / ($copies - 1)}]
  judge outline/channels [expr {$channel >= 0 && $channel <= [dict get $target channel_max]}] \
    [format "%d copies leave channels of %.2f um, at most %.1f" $copies $channel \
      [dict get $target channel_max]]
}
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$core xMax]}]] \
  [um [expr {[$core yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set margins_ok 1
foreach margin $margins expected [list $core_margin_x $core_margin_x $core_margin_y $core_margin_y] {
  if {abs($margin - $expected) > 0.0005} {
    set margins_ok 0
  }
}
judge keepout/core_margin $margins_ok "west, east, south and north margins $margins um"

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

if {[info exists macro_halo]} {
  set intruders 0
  foreach macro [$block getInsts] {
    if {![$macro isBlock]} {
      continue
    }
    set halo [expr {round($macro_halo * $dbu)}]
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
      if {[$inst isBlock]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell xMax] &&
          [$cell yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell yMax]} {
        incr intruders
      }
    }
  }
  judge keepout/macro_halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
}

# Pin sides
proc position_along {box edge} {
  if {$edge in {south north}} {
    return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set grouped {}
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
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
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
    set box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
    set along [position_along $box $edge]
    set data_span [lsort -real $data_span]
    judge pins/$clock [expr {$along > [lindex $data_span 0] && $along < [lindex $data_span end]}] \
      [format "at %.2f um, among its pins from %.2f to %.2f um" $along [lindex $data_span 0] \
        [lindex $data_span end]]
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
if {[info exists macro_orientations]} {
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
# Each chain is traced from its scan input through SI pins, buffers and inverters to
# a scan output; functional loads on the way are passed over.
proc passes_through {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne {} && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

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
    if {[[$iterm getMTerm] getName] eq "SI"} {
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

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 0
  }
}
set chain_count [llength [port_names scan_in]]
judge scan/count [expr {$chain_count == [llength $scan_chain_clocks] &&
    $chain_count == [llength [port_names scan_out]]}] \
  "$chain_count scan inputs, [llength [port_names scan_out]] scan outputs, [llength $scan_chain_clocks] clock roots"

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

for {set k 0} {$k < $chain_count} {incr k} {
  set clock [lindex $scan_chain_clocks $k]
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
set highest [lindex [split $signal_layers -] 1]
judge layers/setting [expr {[layer_number $highest] == $top}] \
  "signal layers $signal_layers, top layer [dict get $target top_layer]"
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
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          set supply_pins_ok 0
        }
      }
    }
  }
}
judge layers/supply_pins $supply_pins_ok "supply pins on $supply_pin_layer"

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
