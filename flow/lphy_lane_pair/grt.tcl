# lphy_lane_pair global route, with timing on its parasitics

set here [file dirname [info script]]
source $here/../common/stage.tcl
source $here/settings.tcl
source $here/timing.tcl

read_db $::env(INPUT)
read_scenes $closing_modes $closing_corners

# The clocks come first, so that the router knows their nets.
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode func 1
read_mode shift 1
set_mode func

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slacks $reports/grt_slack_before.rpt [scene_names]

# Repair, only where the routes made a miss
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_slacks $reports/grt_slack.rpt [scene_names]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/grt_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $reports/grt_paths.rpt
report_cell_figures $reports/grt_cells.rpt

save_stage
