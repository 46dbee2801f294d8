# lphy_lane_pair placement: transmit launch at the pins, scan stitching, timing-driven
# global placement, repair, legalization

set here [file dirname [info script]]
source $here/../common/stage.tcl
source $here/settings.tcl

read_db $::env(INPUT)
read_corner_liberty SS
read_constraints $::env(SDC_FILE)
if {[llength $unmatched_queries] > 0} {
  puts "constraints that match nothing: $unmatched_queries"
}

set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# The cells that drive a port, nearest first, back through buffers and inverters to a
# register, or to a net that no cell drives
proc cells_behind {term} {
  set cells {}
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    lappend cells $driver
    if {[[$driver getMaster] isSequential]} {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      error "[$driver getName] behind [$term getName] is neither a buffer nor an inverter"
    }
    set net [lindex $inputs 0]
  }
  return $cells
}

proc flavour_of {inst} {
  regexp {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] flavour
  return $flavour
}

proc match_flavour {cells flavour} {
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    set twin [regsub {_ASAP7_75t_[A-Z]+$} $master $flavour]
    if {$twin ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $twin]
    }
  }
}

# Each lane's transmit ports with the cells behind them, and the flavour of its
# forwarded-clock cells
proc launch_paths {lane} {
  set block [ord::get_db_block]
  set paths {}
  foreach name [port_names [list phy_tx_data_$lane phy_tx_hdr_$lane phy_tx_valid_$lane phy_tx_start_$lane]] {
    set term [$block findBTerm $name]
    set cells [cells_behind $term]
    if {$cells eq {} || ![[[lindex $cells end] getMaster] isSequential]} {
      error "$name is not driven by a register"
    }
    lappend paths $term $cells
  }
  set flavour [flavour_of [lindex [cells_behind [$block findBTerm tx_fclk_$lane]] end]]
  return [list $paths $flavour]
}

# Transmit launch
# The flops that drive phy_tx_*, and the inverters that restore Q behind them, take the
# threshold flavour of their lane's forwarded-clock cells, so that the matched delay
# tracks them at every corner. The flops go into the rows just above the port buffers,
# over their pins and spread over launch_rows in pin order, and stay there through
# global placement. That keeps their QN wires short, also the scan links between them.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y [$row getOrient]
}
set row_ys [lsort -integer [dict keys $rows]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set launch_flops {}
foreach lane {0 1} {
  lassign [launch_paths $lane] paths flavour
  set entries {}
  foreach {term cells} $paths {
    match_flavour $cells $flavour
    lappend entries [list [[$term getBBox] xCenter] [lindex $cells end]]
  }
  set index 0
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry x flop
    set y [lindex $row_ys [lindex $launch_rows [expr {$index % [llength $launch_rows]}]]]
    set x [expr {($x - [[$flop getMaster] getWidth] / 2) / $site_width * $site_width}]
    $flop setOrient [dict get $rows $y]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lappend launch_flops $flop
    incr index
  }
  puts "lane $lane: [llength $entries] launch flops over their pins, flavour $flavour"
}

# Forwarded clocks
# Each tx_fclk_N is core_clk inverted and delayed by its lane's kept cells and its port
# buffer, so that its edge follows the launch flops' clock-to-output. With ideal clocks
# that delay would count for nothing while the flops' own delay counts, and every PHY
# output would seem to miss by the whole matched delay. Each generated clock therefore
# takes the delay of its forwarded path, traced back from its port to the clock net, as
# source latency. The first cell gets the ideal clock's slew, as the launch flops' clock
# pins have, since the clock net has no tree yet. The wire from the port buffer to the
# pin is left out, as it is the same on every transmit pin. This holds while the tree
# gives that first cell the same insertion as its lane's launch flops. Once the tree is
# built, the clocks are propagated instead.
proc count_forwarded_clocks {} {
  set block [ord::get_db_block]
  set latencies {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    set cells [cells_behind [$block findBTerm [get_full_name [get_property $clock sources]]]]
    set nearest [lindex $cells 0]
    set farthest [lindex $cells end]
    foreach iterm [$nearest getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_pin [sta::db_to_sta_pin $iterm]
      }
    }
    foreach iterm [$farthest getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set in_pin [sta::db_to_sta_pin $iterm]
      }
    }
    set_assigned_transition 0 $in_pin
    set inverting 0
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      if {$master ne $::port_buffer && ![$inst isDoNotTouch]} {
        error "[$inst getName] of the matched delay of [get_name $clock] is not kept as written"
      }
      if {[get_property [get_lib_cells */$master] is_inverter]} {
        set inverting [expr {!$inverting}]
      }
    }
    foreach timing {late early} min_max {max min} {
      foreach edge {rise fall} {
        set from [expr {$inverting ? [dict get {rise fall fall rise} $edge] : $edge}]
        set delay [expr {[get_property $out_pin arrival_${min_max}_$edge] -
                         [get_property $in_pin arrival_${min_max}_$from]}]
        set_clock_latency -source -$timing -$edge $delay $clock
        dict set latencies [get_name $clock] $timing $edge $delay
      }
    }
    dict set latencies [get_name $clock] cells [llength $cells]
  }
  return $latencies
}

# First placement, by wire length alone, for the scan chains
# No chain ends on a launch flop, which would then drive the wire to the scan output.
global_placement -density $place_density -skip_routability
set scan_tail_exclusions $launch_flops
source $here/../common/scan_stitch.tcl

# Timing-driven placement of the stitched netlist
estimate_parasitics -placement
count_forwarded_clocks
global_placement -timing_driven -density $place_density

foreach flop $launch_flops {
  $flop setPlacementStatus PLACED
}

# Port buffers
# Every port that switches gets one, of one kind. buffer_ports passes over the inputs
# under case analysis (scan_mode, scan_en) and the forwarded clocks, whose last cell is
# kept as written, so these get theirs by hand; each forwarded clock then passes the
# same buffer as its data. The kept driver is let go for that one insertion only. The
# trees behind scan_mode and scan_en come from repair_design.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_mode scan_en tx_fclk_0 tx_fclk_1} {
  set net [[$block findBTerm $port] getNet]
  set output [$net getFirstOutput]
  set kept [expr {$output ne "NULL" && [[$output getInst] isDoNotTouch]}]
  if {$kept} {
    [$output getInst] setDoNotTouch 0
  }
  insert_buffer -buffer_cell $port_buffer -net $net -buffer_name ${port}_port_buffer \
    -net_name ${port}_buffered
  if {$kept} {
    [$output getInst] setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_design -case_ports

# Placement and repair size the launch paths' inverters and buffers in any flavour, so
# the flavour is set again. The port buffer is left as it is, since every transmit pin and
# forwarded clock has one of its kind.
foreach lane {0 1} {
  lassign [launch_paths $lane] paths flavour
  foreach {term cells} $paths {
    if {[[[lindex $cells 0] getMaster] getName] eq $port_buffer} {
      set cells [lrange $cells 1 end]
    }
    match_flavour $cells $flavour
  }
}

detailed_placement
improve_placement
check_placement -verbose

# Slow-corner timing, with ideal clocks and the forwarded paths counted
estimate_parasitics -placement
set latencies [count_forwarded_clocks]
report_worst_slack -max -digits 1 > $reports/place_wns.rpt
report_tns -max -digits 1 >> $reports/place_wns.rpt
report_checks -path_delay max -format slack_only -digits 1 >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/place_paths.rpt
report_checks -path_delay max -through [get_ports phy_tx_*] -group_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $reports/place_paths.rpt
report_design_area > $reports/place_area.rpt

# Transmit pins against their forwarded clock
# Data times count from the core_clk edge that launches it, the forwarded rising edge
# from the falling edge that makes it, so the two are equal where the edge sits in the
# middle of the eye.
set channel [open $reports/place_forwarded.rpt w]
puts $channel [format "%-10s %5s %12s %12s %12s %12s %12s" clock cells edge_late edge_early \
  data_late data_early lag_late]
dict for {clock figures} $latencies {
  regexp {_(\d+)$} $clock -> lane
  set late {}
  set early {}
  foreach port [get_ports "phy_tx_*_$lane"] {
    lappend late [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]
    lappend early [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]
  }
  set edge_late [dict get $figures late rise]
  set data_late [tcl::mathfunc::max {*}$late]
  puts $channel [format "%-10s %5d %12.1f %12.1f %12.1f %12.1f %12.1f" $clock [dict get $figures cells] \
    $edge_late [dict get $figures early rise] $data_late [tcl::mathfunc::min {*}$early] \
    [expr {$data_late - $edge_late}]]
}
close $channel

save_stage
write_verilog -remove_cells [list $tap_cell] [file rootname $::env(OUTPUT)].v
