# rugby_lphy placement, with a global route of the result for congestion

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
proc um {value} { return [ord::dbu_to_microns $value] }

# Timing set-up
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Link-layer registers under their pins
# Each ll_* port that meets one register, straight or through single-input cells, gets
# that register right below its pin before anything else is placed, so the path across
# the channel stays at the edge and the lane map's long wires start from there. They
# stay fixed through global placement and are legalized with the rest.
proc single_input_cell {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}

# The register that a net meets, toward its loads or toward its driver
proc net_register {net toward_loads} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set ends {}
    foreach iterm [$net getITerms] {
      if {$toward_loads == [$iterm isInputSignal]} {
        lappend ends $iterm
      }
    }
    if {[llength $ends] != 1} {
      return {}
    }
    set inst [[lindex $ends 0] getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![single_input_cell $inst]} {
      return {}
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return {}
}

set core_top [[$block getCoreArea] yMax]
set row_dbu [ord::microns_to_dbu $row_height]
set edge_registers {}
foreach port [$block getBTerms] {
  if {![string match ll_* [$port getName]]} {
    continue
  }
  set register [net_register [$port getNet] [expr {[$port getIoType] eq "INPUT"}]]
  if {$register eq {} || [$register getPlacementStatus] eq "FIRM"} {
    continue
  }
  set x [expr {[[$port getBBox] xCenter] - [[$register getMaster] getWidth] / 2}]
  $register setLocation $x [expr {$core_top - 2 * $row_dbu}]
  $register setPlacementStatus FIRM
  lappend edge_registers $register
}
puts "link-layer registers under their pins: [llength $edge_registers]"

# Lane logic above its partition
# Each lane's deskew registers, SRAM wrapper and settings, and the registers that drive
# the partition's inputs, stay in the deskew band over their partition during global
# placement, where the partition's pins and the lane's SRAM are. Placed freely, those of
# the outer lanes drifted several hundred um toward the deskew control at the centre,
# and the partition's outputs reached them only by long wires.
set lane_partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set port [lindex [[[$inst findITerm rx_clk_0] getNet] getBTerms] 0]
    regexp {_(\d+)$} [$port getName] -> lane
    dict set lane_partitions [expr {$lane / 2}] $inst
  }
}
set lane_groups [dict create]
dict for {pair partition} $lane_partitions {
  set box [$partition getBBox]
  lassign [band_edges [um [$box yMax]]] deskew_y crossing_y
  set region [odb::dbRegion_create $block lane_pair_$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [ord::microns_to_dbu $deskew_y] [$box xMax] [ord::microns_to_dbu $crossing_y]
  dict set lane_groups $pair [odb::dbGroup_create $region lane_pair_$pair]
}
set grouped 0
foreach inst [$block getInsts] {
  if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.(u_deskew_lane|u_deskew_ram|u_lane_settings)\.} [$inst getName] -> lane] &&
      ![[$inst getMaster] isBlock]} {
    [dict get $lane_groups [expr {$lane / 2}]] addInst $inst
    incr grouped
  }
}
dict for {pair partition} $lane_partitions {
  foreach iterm [$partition getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set register [net_register [$iterm getNet] 0]
    if {$register ne {} && [$register getGroup] eq "NULL"} {
      [dict get $lane_groups $pair] addInst $register
      incr grouped
    }
  }
}
puts "lane cells kept over their partition: $grouped"

# First placement, by wire length alone, for the scan chains
global_placement -density $place_density -skip_routability
source $here/scan_stitch.tcl

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -density $place_density

foreach register $edge_registers {
  $register setPlacementStatus PLACED
}

# The lane regions have done their part. Legalization would push every cell outside a
# group out of them, repair and clock buffers too, so they go before any of those.
dict for {pair group} $lane_groups {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Port buffers
# Every switching port needs a buffer of its own. They go in after global placement,
# which would take them out again as inner buffers, and land by their ports. buffer_ports
# leaves out clock inputs, which may meet one cell directly, and inputs under case
# analysis, which get theirs here.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] in {POWER GROUND} || [$port getIoType] ne "INPUT"} {
    continue
  }
  if {[$port getName] in $clock_sources || [llength [$net getITerms]] == 0} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $port_buffer} {
    continue
  }
  # A bus bit's brackets would stand unescaped in the names of the new buffer and net.
  set name [string map {[ _ ] {}} [$port getName]]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] \
    -buffer_name ${name}_port -net_name ${name}_buffered
}

# PHY port buffers stay as inserted
# A lane's data and clock pins pass the same buffer cell, so that the windows that the
# partition keeps at its edge hold at the die's edge too. Repair would size the data
# buffers apart from the clock ones. The receive clocks get theirs with the clock tree.
foreach port [$block getBTerms] {
  if {![regexp {^(phy_rx|phy_tx|rx_clk|tx_fclk)_} [$port getName]]} {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      $inst swapMaster [[ord::get_db] findMaster $port_buffer]
      set_dont_touch [$inst getName]
    }
  }
}

# Forwarded clocks
# Each tx_fclk_N leaves its partition from the clock leaf of that lane's launch flops,
# through the partition's matched delay and the top's port buffer. With ideal clocks that
# delay would count for nothing while the launch flops' clock-to-output counts, and every
# PHY output would seem to miss by it. Until the tree is built, each generated clock takes
# the delay of the partition's forward arc and its port buffer as source latency, read
# with the ideal clock's zero slew at the partition's clock pin.
proc count_forwarded_clocks {} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    set port [get_property $clock sources]
    set buffer_out [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    set buffer_in [get_pins -of_objects [get_cells -of_objects $buffer_out] -filter "direction == input"]
    set partition_out [get_pins -of_objects [get_nets -of_objects $buffer_in] -filter "direction == output"]
    set clock_pin [get_pins [get_full_name [get_cells -of_objects $partition_out]]/core_clk]
    set_assigned_transition 0 $clock_pin
    set late 0.0
    set early 0.0
    foreach {from to} [list $clock_pin $partition_out $buffer_in $buffer_out] {
      set arc_late {}
      set arc_early {}
      foreach edge [get_timing_edges -from $from -to $to] {
        lappend arc_late [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]
        lappend arc_early [get_property $edge delay_min_rise] [get_property $edge delay_min_fall]
      }
      if {$arc_late eq {}} {
        error "no timing arc from [get_full_name $from] to [get_full_name $to] for [get_name $clock]"
      }
      set late [expr {$late + [tcl::mathfunc::max {*}$arc_late]}]
      set early [expr {$early + [tcl::mathfunc::min {*}$arc_early]}]
    }
    set_clock_latency -source -late $late $clock
    set_clock_latency -source -early $early $clock
    puts "forwarded clock [get_name $clock]: source latency $early to $late ps"
  }
}

# Repair
# The top's long wires are only timed fairly once they are buffered for delay and not
# just for slew, so setup is repaired here already, with ideal clocks.
estimate_parasitics -placement
count_forwarded_clocks
repair_design -case_ports
repair_timing -setup

# Legal placement
detailed_placement
check_placement -verbose

save_stage
write_verilog -remove_cells [list $tap_cell] [file rootname $::env(OUTPUT)].v

# Reports
estimate_parasitics -placement
report_design_area > $reports/place_area.rpt
report_worst_slack -max -digits 1 > $reports/place_wns.rpt
report_tns -max -digits 1 >> $reports/place_wns.rpt

# Slack by clock
# With ideal clocks the PHY transmit outputs miss by the partition's clock-to-output,
# which the built tree gives back to tx_fclk, so each clock is shown on its own.
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set clock unclocked
  catch {set clock [get_name [get_property $path endpoint_clock]]}
  set slack [get_property $path slack]
  dict update groups $clock entry {
    if {![info exists entry]} {
      set entry [list 0 0.0 0.0]
    }
    lassign $entry count worst total
    set entry [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  }
}
set channel [open $reports/place_wns.rpt a]
puts $channel [format "%-12s %9s %10s %12s" clock endpoints wns_ps tns_ps]
foreach clock [lsort -dictionary [dict keys $groups]] {
  lassign [dict get $groups $clock] count worst total
  puts $channel [format "%-12s %9d %10.1f %12.1f" $clock $count $worst $total]
}
close $channel
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/place_paths.rpt

# Macros, west to east
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend placed [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [open $reports/place_macros.rpt w]
foreach entry [lsort -integer -index 0 $placed] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts $macros [format "%-36s %-18s %-3s %9.3f %8.3f %9.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $macros

source $here/supply_drop.tcl

# Global route for congestion alone
global_route -allow_congestion -congestion_report_file $reports/place_congestion_markers.rpt \
  -critical_nets_percentage 0
set congestion_stage place
source $here/congestion.tcl
