# rugby_lphy global route, with setup repair on the routed estimates

set here [file dirname [info script]]
source $here/../common/stage.tcl
source $here/settings.tcl
source $here/timing.tcl

read_db $::env(INPUT)
read_scenes
set ::clock_tree_built 1
read_flow_constraints

set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Route
# Overflow is allowed here so that its reports get written. The stage fails after them
# while any remains, since detailed routing would not close it.
global_route -allow_congestion -congestion_report_file $reports/grt_congestion_markers.rpt
estimate_parasitics -global_routing
report_stage_timing grt_routed

# Repair on the routed estimates
# Setup only: the estimates of the clock wires here are off by up to 100 ps at the
# partitions' pins, so hold is repaired on extracted wires after the first route. Setup
# is repaired with a margin, because the repair after routing changes little and
# sign-off reads long wires slower than the flow's extraction does.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $routed_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_markers.rpt
check_placement -verbose

# Reports
estimate_parasitics -global_routing
report_stage_timing grt
report_stage_cells grt
report_clock_tree grt
report_design_area > $reports/grt_area.rpt
set congestion_stage grt
source $here/congestion.tcl

# Overflow
# The markers give the capacity after the routing adjustment, rounded down. An edge over
# it still has free tracks, which detailed routing may use; one over the most that the
# full capacity can be has none.
set adjusted 0
set overflow 0
if {[file exists $reports/grt_congestion_markers.rpt]} {
  set file [open $reports/grt_congestion_markers.rpt]
  foreach line [split [read $file] "\n"] {
    if {![regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] || $usage <= $capacity} {
      continue
    }
    incr adjusted
    set full [expr {int(ceil(($capacity + 1) / (1 - $routing_adjustment))) - 1}]
    if {$usage > $full} {
      incr overflow [expr {$usage - $full}]
    }
  }
  close $file
}
set channel [open $reports/grt_overflow.rpt w]
puts $channel "gcell edges over the adjusted capacity: $adjusted"
puts $channel "overflow of the full capacity: $overflow tracks"
close $channel
if {$overflow > 0} {
  error "global route overflows by $overflow tracks, see $reports/grt_congestion_markers.rpt"
}

save_stage
