# lphy_lane_pair placement: scan stitching, timing-driven global placement, repair, legalization

set here [file dirname [info script]]
source $here/../common/stage.tcl
source $here/settings.tcl

read_db $::env(INPUT)
read_corner_liberty SS
read_constraints $::env(SDC_FILE)
if {[llength $unmatched_queries] > 0} {
  puts "constraints that match nothing: $unmatched_queries"
}

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# First placement, by wire length alone, for the scan chains
global_placement -density $place_density -skip_routability
source $here/../common/scan_stitch.tcl

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -density $place_density

# Port buffers
# Every port that switches gets one, of one kind. buffer_ports passes over the inputs
# under case analysis (scan_mode, scan_en) and the forwarded clocks, whose last cell is
# kept as written, so these get theirs by hand; each forwarded clock then passes the
# same buffer as its data. The kept driver is let go for that one insertion only. The
# trees behind scan_mode and scan_en come from repair_design.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_mode scan_en tx_fclk_0 tx_fclk_1} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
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
detailed_placement
improve_placement
check_placement -verbose

# Slow-corner timing with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_wns.rpt
report_tns -max -digits 1 >> $reports/place_wns.rpt
report_checks -path_delay max -format slack_only -digits 1 >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/place_paths.rpt
report_design_area > $reports/place_area.rpt

save_stage
write_verilog -remove_cells [list $tap_cell] [file rootname $::env(OUTPUT)].v
