# rugby_lphy ECO on the routed top: hold buffers that cost setup and are not needed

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

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/eco_before.spef
read_spef $reports/eco_before.spef
report_stage_timing eco_before

# Hold buffers on the slowest paths
# The route stage repairs hold on the first route's wires, before the second route moves
# some of them. A hold buffer that it put at the D pin of a register on a long path then
# costs that path its delay. Sign-off read one such path, 700 um of repeaters, 0.6 ps
# short where this extraction reads +15.0 ps, while its hold had 40 ps without the
# buffer. A buffer goes when its register path comes within eco_setup_margin of setup
# at SS and every path through it keeps eco_hold_margin of hold in both modes at both
# corners after its delay is taken away. The transmit outputs are left out, since the
# forwarded clock sets their slack.
set eco_setup_margin 20
set eco_hold_margin 15

# Worst hold path through a pin over both modes and corners, and the delay that the path
# takes from one pin to another
proc hold_path {pin} {
  return [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1] 0]
}

proc path_delay {path from to} {
  set arrivals [dict create]
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return [expr {[dict get $arrivals $to] - [dict get $arrivals $from]}]
}

set candidates {}
foreach path [find_timing_paths -path_delay max -scenes func_SS -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $eco_setup_margin] {
  if {[[get_property $path endpoint] is_top_level_port]} {
    continue
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[string match hold* [get_name $inst]] && [get_property [get_property $inst liberty_cell] is_buffer]
        && [get_full_name $inst] ni $candidates} {
      lappend candidates [get_full_name $inst]
    }
  }
}

set removed {}
foreach name $candidates {
  set path [hold_path [get_pins $name/Y]]
  if {$path eq {}} {
    continue
  }
  set slack [get_property $path slack]
  set without [expr {$slack - [path_delay $path $name/A $name/Y]}]
  puts [format "%s: hold %.1f ps, %.1f ps without it" $name $slack $without]
  if {$without >= $eco_hold_margin} {
    lappend removed $name
  }
}

global_route -start_incremental
# remove_buffers with no names strips every buffer, the clock tree too.
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}
puts "eco: [llength $candidates] hold buffers on paths within $eco_setup_margin ps of setup, [llength $removed] removed"
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
save_stage

# Reports on extracted wires
set spef $reports/eco.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_stage_timing eco
report_stage_cells eco
