# rugby_lphy detailed route, with one round of balance and repair on extracted wires

set here [file dirname [info script]]
source $here/../common/stage.tcl
source $here/settings.tcl
source $here/timing.tcl

read_db $::env(INPUT)
set_cut_resistance
read_scenes
set ::clock_tree_built 1
read_flow_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# First route
detailed_route -output_drc $reports/route_first_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/route_first.spef
read_spef $reports/route_first.spef
report_stage_timing route_first
report_clock_tree route_first

# Balance on extracted wires
# The clock tree stage balanced the levels on estimates, which put the trunk and the
# register tree some tens of ps off. Here the offset is taken apart in steps of one
# buffer at a level's root, each step adding one ahead of the early level or taking
# away one that the clock tree stage put ahead of the late level.
set offset [level_offset]
set steps 0
if {abs($offset) >= $balance_tolerance} {
  set steps [expr {max(1, int(round(abs($offset) / $balance_step_delay)))}]
}
puts [format "routed: partition flops %+.1f ps from the top's registers, %d steps" $offset $steps]
global_route -start_incremental
for {set step 0} {$step < $steps} {incr step} {
  balance_step [expr {$offset < 0 ? -1 : 1}]
}

# Repair in both modes at both corners
repair_design
repair_timing -setup -setup_margin $route_setup_margin

# Long crossing paths
# Sign-off's extraction gives the long crossing wires up to 9% more capacitance than the
# flow's, so a 700 um path that the flow read above +10 ps missed by 29.5 ps there, and
# the repair above leaves such paths alone once it judges the area too dear. Every
# inverter and buffer on a register path within the margin steps up one drive strength.
# The transmit outputs are left out: their slack is set by the forwarded clock.
set upsized {}
foreach path [find_timing_paths -path_delay max -scenes func_SS -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $route_setup_margin] {
  if {[[get_property $path endpoint] is_top_level_port]} {
    continue
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[get_full_name $inst] in $upsized || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      continue
    }
    if {[regexp {^(INV|BUF)x(\d+)(f?)_ASAP7_75t_(\w+)$} [get_property $inst ref_name] -> kind drive fast flavour]} {
      set stronger {}
      foreach cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$flavour] {
        if {[regexp "^${kind}x(\\d+)${fast}_ASAP7_75t_$flavour\$" [get_name $cell] -> size] && $size > $drive
            && ($stronger eq {} || $size < [lindex $stronger 0])} {
          set stronger [list $size $cell]
        }
      }
      if {$stronger ne {}} {
        replace_cell $inst [get_name [lindex $stronger 1]]
        lappend upsized [get_full_name $inst]
      }
    }
  }
}
puts "long crossing paths: [llength $upsized] cells one drive strength up"
repair_timing -hold -hold_margin $hold_margin

# Scan inputs into the partitions
# Each runs from its port to the first flop of a partition's chain, and sign-off read
# the trunk to the core chains' flops about 20 ps later at FF than this extraction, so
# these inputs get delay up to a margin of their own. They carry no data in func mode,
# whose quarter-period budget leaves them some 200 ps of setup, so the delay costs
# nothing else.
foreach port [get_ports scan_in*] {
  set paths [find_timing_paths -from $port -path_delay min -scenes {func_FF shift_FF} \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    continue
  }
  set endpoint [get_property [lindex $paths 0] endpoint]
  set slack [get_property [lindex $paths 0] slack]
  if {[$endpoint is_top_level_port] || [get_property [get_cells -of_objects $endpoint] ref_name] ne $partition_master
      || $slack >= $scan_input_hold_margin} {
    continue
  }
  set count [expr {int(ceil(($scan_input_hold_margin - $slack) / $scan_input_hold_step))}]
  set box [[sta::sta_to_db_pin $endpoint] getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yMax]]]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $scan_input_hold_cell -net [get_full_name [get_nets -of_objects $endpoint]] \
      -location $location -buffer_name scan_hold -net_name scan_hold
  }
  puts [format "%s: hold %.1f ps at FF, %d delay cells" [get_full_name $port] $slack $count]
}
detailed_placement
check_placement -verbose
global_route -end_incremental

# Second route
# The database is written before extraction, which drops the router's patches.
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
save_stage

# Reports on extracted wires
set spef $reports/route.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
puts [format "routed after balance: partition flops %+.1f ps from the top's registers" [level_offset]]
report_stage_timing route
report_stage_cells route
report_clock_tree route
