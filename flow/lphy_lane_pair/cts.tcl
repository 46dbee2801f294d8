# lphy_lane_pair clock trees, capture branches, transmit leaves, and repair in both modes
# at SS and FF

set here [file dirname [info script]]
source $here/../common/stage.tcl
source $here/settings.tcl
source $here/timing.tcl

read_db $::env(INPUT)
read_scenes $closing_modes $closing_corners
read_mode func 1

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives nothing"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no input"
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock pin"
}

proc centre {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr xs [$box xCenter]
    incr ys [$box yCenter]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($xs) / [llength $insts] / $dbu}] [expr {double($ys) / [llength $insts] / $dbu}]]
}

# Moves the clock pins onto a new buffer driven from the given net, at their centre, and
# removes tree buffers that are left without loads. A kept cell is let go for the move.
proc branch {name net iterms master} {
  set block [ord::get_db_block]
  set old_drivers {}
  set kept {}
  foreach iterm $iterms {
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        lappend old_drivers [$driver getInst]
      }
    }
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend kept [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
    $iterm disconnect
  }
  set branch_net [odb::dbNet_create $block ${name}_clock]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_clock_buffer]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $branch_net
    }
  }
  foreach iterm $iterms {
    $iterm connect $branch_net
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [centre [lmap iterm $iterms { $iterm getInst }]] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  $branch_net setSigType CLOCK

  # Empty tree buffers, leaves first
  foreach inst [lsort -unique $old_drivers] {
    while {$inst ne {}} {
      set out [output_net $inst]
      if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0} {
        break
      }
      set in [input_net $inst]
      set next {}
      foreach iterm [$in getITerms] {
        if {[$iterm isOutputSignal] && [llength [$in getITerms]] == 2} {
          set next [$iterm getInst]
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      set inst $next
    }
  }
  return $buffer
}

# Receive clock muxes
# Placement leaves each mux at the centre of its many loads, far from its rx_clk pin.
# It goes beside the pin instead, so the capture branch below it stays short.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach lane {0 1} {
  set mux [$block findInst u_rx_clk_mux_$lane.u_mux]
  set pin [[$block findBTerm rx_clk_$lane] getBBox]
  set x [expr {[$pin xCenter] - [[$mux getMaster] getWidth] / 2}]
  set y [expr {[[$block getCoreArea] yMin] + $rx_mux_row * $row_height}]
  $mux setLocation $x $y
}

# scan_clk is a clock in shift mode alone, so placement gave its port no buffer. It gets
# a clock buffer, since its wire runs from the north edge to both muxes on the south edge
# and every shift-mode arrival in the receive trees waits for it.
insert_buffer -buffer_cell $clock_buffer -net [[$block findBTerm scan_clk] getNet] \
  -buffer_name scan_clk_port_buffer -net_name scan_clk_buffered
detailed_placement

# Trees
# The rx clock muxes and the elastic buffers' clock gates stay in the trees as they
# are, since the floorplan keeps them.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none
report_cts -out_file $reports/cts.rpt

# Capture branches
# Each lane's capture registers take rx_clk straight from the lane's clock mux through
# one buffer of their own, so their insertion stays small and fast-corner hold against
# the 120 ps minimum input delay is met.
foreach lane {0 1} {
  set mux [$block findInst u_rx_clk_mux_$lane.u_mux]
  set registers [lmap name [capture_registers $lane] { $block findInst $name }]
  set buffer [branch rx_capture_$lane [output_net $mux] [lmap inst $registers { clock_iterm $inst }] \
    $capture_buffer]
  puts "lane $lane: [llength $registers] capture registers on [$buffer getName]"
}

# Transmit leaves
# Each lane's launch registers and the first cell of its forwarded clock share one leaf,
# at the level of the tree's other leaves, so the tree cancels between data and clock.
foreach lane {0 1} {
  set registers [lmap name [launch_registers $lane] { $block findInst $name }]
  set parents {}
  foreach inst $registers {
    set leaf [[clock_iterm $inst] getNet]
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        dict incr parents [[input_net [$iterm getInst]] getName]
      }
    }
  }
  set parent [lindex [lsort -integer -decreasing -stride 2 -index 1 $parents] 0]
  set invert [$block findInst u_clock_forward_$lane.u_invert]
  set iterms [lmap inst $registers { clock_iterm $inst }]
  lappend iterms [$invert findITerm A]
  set buffer [branch tx_launch_$lane [$block findNet $parent] $iterms $clock_buffer]
  $buffer setDoNotTouch 1
  puts "lane $lane: [llength $registers] launch registers and the forwarded clock on [$buffer getName], under $parent"
}

# Transmit delay
# In shift mode the port budgets count from the mean arrival of scan_clk, which the
# deeper receive trees set, and the transmit pins missed output hold there by 7 ps at FF.
# Every transmit data pin therefore gets one more buffer of one kind ahead of its port
# buffer, and each forwarded clock gets two. With the data buffer alone the data
# trailed the forwarded edge by up to 16 ps at SS, and with one on each side by 18 ps,
# which left the PHY's setup about 10 ps of slack in the partition and less at the top.
# The second buffer moves the edge later, into the hold margin of about 390 ps.
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[string match phy_tx_* $name]} {
    set buffers 1
  } elseif {[string match tx_fclk_* $name]} {
    set buffers 2
  } else {
    continue
  }
  set name [string map {[ _ ] {}} $name]
  for {set index 0} {$index < $buffers} {incr index} {
    set port_driver [[[$term getNet] getFirstOutput] getInst]
    insert_buffer -buffer_cell $launch_delay_buffer -load_pins [list [get_pins [$port_driver getName]/A]] \
      -buffer_name ${name}_delay_$index -net_name ${name}_delayed_$index
  }
}

detailed_placement

# Port budgets follow the tree, so the constraints are read again, on the wires that
# will be timed. Shift mode joins here, with its hold paths between the trees.
set ::clock_tree_built 1
estimate_parasitics -placement
read_mode func 1
read_mode shift 1
set_mode func
estimate_parasitics -placement

# The launch paths stay as matched, so repair adds nothing to them. Their port buffers
# may still be sized.
foreach lane {0 1} {
  foreach term [$block getBTerms] {
    if {![string match "phy_tx_*_$lane*" [$term getName]]} {
      continue
    }
    set net [$term getNet]
    while {1} {
      $net setDoNotTouch 1
      set driver [[$net getFirstOutput] getInst]
      if {[[$driver getMaster] getName] ne $port_buffer} {
        $driver setDoNotTouch 1
      }
      if {[[$driver getMaster] isSequential]} {
        break
      }
      set net [input_net $driver]
    }
  }
}

# Repair
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_hold_before.rpt
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_slacks $reports/cts_slack.rpt [scene_names]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $reports/cts_paths.rpt
report_clock_figures $reports/cts_clocks.rpt $closing_corners
report_cell_figures $reports/cts_cells.rpt

save_stage
