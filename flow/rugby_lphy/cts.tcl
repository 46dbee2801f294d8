# rugby_lphy clock tree, with timing repair in both modes at both corners

set here [file dirname [info script]]
source $here/../common/stage.tcl
source $here/settings.tcl
source $here/timing.tcl

read_db $::env(INPUT)
read_scenes
read_flow_constraints

set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Root of the core clock, behind the clock mux at the north edge
set mux [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_net [$iterm getNet]
  }
}

# Clock mux right under the core_clk pin, where the trunk and the tree start, and fixed
# there, since the tree builder would move it to the middle of its loads. The port net
# stays as it is, so the tree builder puts no root buffer between pin and mux.
set pin_x [[[$block findBTerm core_clk] getBBox] xCenter]
set core_top [[$block getCoreArea] yMax]
set row_dbu [ord::microns_to_dbu $row_height]
$mux setLocation [expr {$pin_x - [[$mux getMaster] getWidth] / 2}] [expr {$core_top - 2 * $row_dbu}]
$mux setPlacementStatus PLACED
detailed_placement
$mux setPlacementStatus FIRM
set_dont_touch core_clk
set root_x [[$mux getBBox] xCenter]
set root_y [[$mux getBBox] yCenter]

# Macro clock pins off the tree
# The tree builder gives macros a branch of their own, which reached the partitions'
# pins through as many levels as the registers and clocked the SRAMs well before the
# deskew registers around them. The SRAMs' clock pins join the register tree once it
# stands, and the partitions' pins get a trunk of their own. Each partition's scan_clk
# pin hangs on the trunk beside its core_clk pin, so that in shift mode both sides of
# the partition take scan_clk at the same time.
set sram_clock_pins {}
set partition_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $sram_master} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend sram_clock_pins $iterm
        $iterm disconnect
      }
    }
  } elseif {$master eq $partition_master} {
    set iterm [$inst findITerm core_clk]
    lappend partition_clock_pins $iterm
    $iterm disconnect
    [$inst findITerm scan_clk] disconnect
  }
}
puts "off the tree: [llength $sram_clock_pins] SRAM and [llength $partition_clock_pins] partition clock pins"

# Receive clocks
# Each rx_clk_N passes the top to its partition pin through a port buffer alone, the
# same cell as its lane's data pins have, so that the capture flops see data and clock
# through one kind of cell. The buffer and both nets stay as they are, since the tree
# builder would drive them from a root buffer of its own.
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^rx_clk_\d+$} $name]} {
    continue
  }
  set box [$port getBBox]
  insert_buffer -buffer_cell $port_buffer -net $name -buffer_name ${name}_port -net_name ${name}_buffered \
    -location [list [um [$box xCenter]] [expr {$core_margin + $row_height}]]
  set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
  set_dont_touch [list $name [$buffer getName] [[[$buffer findITerm Y] getNet] getName]]
}

# Register tree, with the top's registers and clock gates alone
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# SRAM clock pins onto the register tree
# Each SRAM gets a copy of the leaf driver of the nearest top register, fed from the same
# net as that driver, so its pins are clocked with the registers of its lane.
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
  if {[get_property $driver_cell is_buffer] || [get_property $driver_cell is_inverter]} {
    lappend leaves [list {*}[$inst getLocation] [$driver getInst]]
  }
}

proc nearest_leaf {x y} {
  set best {}
  foreach entry $::leaves {
    lassign $entry leaf_x leaf_y driver
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  return $best
}

set sram_leaves [dict create]
foreach iterm $sram_clock_pins {
  dict lappend sram_leaves [$iterm getInst] $iterm
}

# Supply straps on M5, from which each SRAM clock buffer takes its place
# The core grid's M5 straps stop at the SRAMs' halos, so the rails of the rows beside an
# SRAM run up to a strap pitch past the last one. A clock buffer at the end of such a
# rail dropped 7.7 mV on VSS, the worst point of the die, so the buffer sits under the
# last strap pair before the halo instead.
set m5_straps {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend m5_straps [list [$box xCenter] [$box yMin] [$box yMax]]
      }
    }
  }
}
dict for {sram pins} $sram_leaves {
  set box [[lindex $pins 0] getBBox]
  set leaf [nearest_leaf [$box xCenter] [$box yCenter]]
  set feed "NULL"
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set feed [$iterm getNet]
    }
  }
  # Two SRAM clock pins load a leaf about as much as 80 register clock pins, so a
  # buffer gets the strongest size of the tree.
  set master [$leaf getMaster]
  if {[get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
    set master [[ord::get_db] findMaster [lindex $clock_buffers end]]
  }
  set name [$sram getName]_clock
  set driver [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block ${name}_leaf]
  $net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach iterm $pins {
    $iterm connect $net
  }
  # Beside the SRAM's clock pins, on the side of its logic, centred on the nearest
  # strap pair outside the halo
  set sram_box [$sram getBBox]
  set halo [ord::microns_to_dbu $macro_halo_x]
  set east [expr {[$box xCenter] > [$sram_box xCenter]}]
  set strap_x {}
  foreach strap $m5_straps {
    lassign $strap center bottom top
    if {$bottom > [$box yCenter] || $top < [$box yCenter]} {
      continue
    }
    if {$east} {
      set gap [expr {$center - [$sram_box xMax] - $halo}]
    } else {
      set gap [expr {[$sram_box xMin] - $halo - $center}]
    }
    if {$gap > 0} {
      lappend strap_x [list $gap $center]
    }
  }
  set strap_x [lsort -integer -index 0 $strap_x]
  if {[llength $strap_x] < 2} {
    error "[$sram getName]: no M5 strap pair beside the SRAM"
  }
  set centre [expr {([lindex $strap_x 0 1] + [lindex $strap_x 1 1]) / 2}]
  $driver setLocation [expr {$centre - [$master getWidth] / 2}] [$box yCenter]
  $driver setPlacementStatus PLACED
  puts "[$sram getName]: clock beside [$leaf getName], by [$master getName]"
}

# Partition trunk
# A binary tree along the strip, with its branch points at the middle of the pins that
# each branch serves, so that every partition pin lies the same length of wire and the
# same number of stages from the root. It runs along the bottom of the crossing band,
# where cells are sparse, and drops to each partition's pin at the middle of its north
# edge. Its root is a buffer, which loads the clock mux lightly, and its other stages
# are clock inverters at most trunk_spacing apart, one more at the root where a path
# would have an odd number of them.
lassign [band_edges [um [[[[lindex $partition_clock_pins 0] getInst] getBBox] yMax]]] - crossing_y
set trunk_y [ord::microns_to_dbu [expr {$crossing_y + $trunk_offset}]]
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set trunk_count 0
set trunk_nets {}

proc trunk_stage {net x y {master {}}} {
  if {$master eq {}} {
    set master $::trunk_master
  }
  set name clock_trunk_[incr ::trunk_count]
  set inst [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets $output
  return $output
}

# Repeaters from (x0, y0) to (x1, y1) on a straight run, the last one at the end; none
# on a run of a few um
proc trunk_run {net x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {int(ceil(double($length - [ord::microns_to_dbu 5.0]) / [ord::microns_to_dbu $::trunk_spacing]))}]
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set x [expr {$x0 + ($x1 - $x0) * $piece / $pieces}]
    set y [expr {$y0 + ($y1 - $y0) * $piece / $pieces}]
    set net [trunk_stage $net $x $y]
  }
  return $net
}

proc trunk_branch {net x pins} {
  set xs {}
  foreach pin $pins {
    lappend xs [[$pin getBBox] xCenter]
  }
  set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set net [trunk_run $net $x $::trunk_y $centre $::trunk_y]
  if {[llength $pins] == 1} {
    set pin [lindex $pins 0]
    $pin connect $net
    [[$pin getInst] findITerm scan_clk] connect $net
    return
  }
  set pins [lsort -command {apply {{a b} {expr {[[$a getBBox] xCenter] - [[$b getBBox] xCenter]}}}} $pins]
  set half [expr {[llength $pins] / 2}]
  trunk_branch $net $centre [lrange $pins 0 [expr {$half - 1}]]
  trunk_branch $net $centre [lrange $pins $half end]
}

set root_master [[ord::get_db] findMaster $clock_root_buffer]
set trunk_root [trunk_stage $root_net $root_x $root_y $root_master]
set drop [trunk_run $trunk_root $root_x $root_y $root_x $trunk_y]
trunk_branch $drop $root_x $partition_clock_pins

set inverters 0
set net [[lindex $partition_clock_pins 0] getNet]
while {$net ne $trunk_root} {
  incr inverters
  set inst [[$net getFirstOutput] getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
    }
  }
}
if {$inverters % 2 == 1} {
  set loads [$trunk_root getITerms]
  set inverted [trunk_stage $trunk_root $root_x $root_y]
  foreach iterm $loads {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $inverted
    }
  }
  incr inverters
}
puts "partition trunk: $trunk_count cells, a buffer and $inverters inverters on each path"

# Trunk wires at twice the spacing on the upper layers. The router tapers wider ones to
# the least width at every cut, so no width is asked.
create_ndr -name clock_trunk -spacing [list $min_clock_layer:$max_routing_layer *2]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Forwarded clocks
# Data leaves on core_clk's rising edge and tx_fclk_N on its falling edge, through the
# same trunk, whose inverters pass the falling edge some 50 ps sooner than the rising
# one. Only the variation on the common path is pessimism, so the forwarded edge at the
# top's pins came too early for the PHY's setup, by up to 26.9 ps at SS in flat timing.
# Each tx_fclk_N gets two delay cells ahead of its port buffer, which move the edge
# later into the PHY's hold margin of about 390 ps. The partition's own window at its
# edge is not touched.
foreach port [get_ports tx_fclk_*] {
  set name [get_full_name $port]
  set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]
  set kept [list [get_full_name $port_buffer]]
  unset_dont_touch $kept
  foreach cell $forward_delay_cells {
    set delay [insert_buffer -buffer_cell $cell \
      -load_pins [get_pins -of_objects $port_buffer -filter "direction == input"] \
      -buffer_name ${name}_delay -net_name ${name}_delayed]
    lappend kept [get_full_name $delay]
  }
  set_dont_touch $kept
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Timing with the built tree
# Port budgets count from the mean clock arrival at the registers, which the
# constraints read again once the tree stands.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Balance of the trunk against the register tree
# The estimates before routing are some tens of ps off either way, so the balance is
# only coarse here and is set right on the extracted wires of the first route.
for {set step 0} {$step < $balance_steps} {incr step} {
  set offset [level_offset]
  puts [format "partition flops %+.1f ps from the top's registers" $offset]
  if {abs($offset) < $coarse_balance_tolerance} {
    break
  }
  balance_step [expr {$offset < 0 ? -1 : 1}]
  estimate_parasitics -placement
}
read_flow_constraints
estimate_parasitics -placement
report_stage_timing cts_built
report_clock_tree cts_built

# Repair in both modes at both corners
# Hold only where it misses by more than the estimates can be off. The trunk's estimate
# here is some 40 ps later than its extracted delay, and hold padded on it would cost
# setup on the paths between the levels. The route stage repairs the rest.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $estimate_hold_margin
detailed_placement
check_placement -verbose

save_stage

# Reports
estimate_parasitics -placement
report_stage_timing cts
report_stage_cells cts
report_clock_tree cts
report_design_area > $reports/cts_area.rpt
