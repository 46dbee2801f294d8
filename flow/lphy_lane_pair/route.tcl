# lphy_lane_pair detailed route, and repair on the extracted wires

set here [file dirname [info script]]
source $here/../common/stage.tcl
source $here/settings.tcl
source $here/timing.tcl

read_db $::env(INPUT)
read_scenes $closing_modes $closing_corners

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -or_seed $route_seed -verbose 1

# Timing on the extracted wires, with the port budgets read on them as sign-off reads them
set spef_file $reports/route.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file
set ::clock_tree_built 1
read_mode func 1
read_mode shift 1
set_mode func
read_spef $spef_file
report_slacks $reports/route_slack_before.rpt [scene_names]

# Repair of what the estimates missed, then the changed nets are routed again.
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin -setup_margin $routed_setup_margin \
  -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -or_seed $route_seed -verbose 1

# Violations, counted afresh on the finished wires
detailed_route -check_only -output_drc $reports/route_check.rpt
set channel [open $reports/route_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "router violations: $violations"
set channel [open $reports/route_violations.rpt w]
puts $channel "router violations $violations"
close $channel

save_stage
