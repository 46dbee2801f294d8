# Flat timing of both levels in one mode at one corner, with the paths that cross the
# partition's boundary, and rx_clk from the top's pins

source [file join [file dirname [info script]] common.tcl]

set title "flat timing, $mode at $corner"

# Shift mode takes each cell's checks and arcs under the conditions that its Liberty
# gives, and drops the unconditional default ones. With SE held at 1, a scan flop then
# checks SI and not D, as the cell does: its next state does not depend on D. The
# default arcs would time every functional D pin against scan_clk. scan_enable.tcl
# checks that every SE follows the scan_en port.
if {$mode eq "shift"} {
  set ::sta_cond_default_arcs_enabled 0
}
set copies [read_flat $title $design $::env(PARTITION)]

# Crossings inside the partition
# The partition's own constraints bound every path from an rx_clk to core_clk to 800 ps,
# without hold, as in the partition's sign-off. The top's constraints never see these
# paths, which lie inside the partition's timing view, so they are bounded here in the
# same way.
set lanes {}
foreach clock [get_clocks -quiet rx_clk_*] {
  if {[regexp {^rx_clk_(\d+)$} [get_name $clock] -> lane]} {
    lappend lanes $lane
    set_max_delay 800 -ignore_clock_latency -from $clock -to [get_clocks core_clk]
    set_false_path -hold -from $clock -to [get_clocks core_clk]
  }
}
apply_case
if {[llength [all_clocks]] == 0} {
  give_up $title "no clock in $::env(SDC_FILE)"
}

set prefix $reports/flat_${mode}_$corner
set boundary [get_pins -quiet [lmap copy $copies {string cat [get_full_name $copy] /*}]]

# Worst slack on each side, over all paths and over those that cross the boundary
foreach side {max min} check {setup hold} {
  set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  set crossing [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack \
    -through $boundary]
  if {[llength $worst] == 0 || [llength $crossing] == 0} {
    missing $check "no constrained path"
    continue
  }
  foreach {item ends} [list $check $worst $check/boundary $crossing] {
    set path [lindex $ends 0]
    judge $item [get_property $path slack] 0 ps min [format "%s to %s" \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  with_output_to_variable total {report_tns -$side -digits 1}
  note $check/total_negative [lindex $total end] ps

  report_checks -path_delay $side -through $boundary -group_path_count 20 -format end -digits 1 \
    > ${prefix}_${check}_boundary.rpt
  report_checks -path_delay $side -through $boundary -group_path_count 3 -sort_by_slack \
    -fields {slew cap input_pin net} -digits 1 >> ${prefix}_${check}_boundary.rpt
  report_checks -path_delay $side -group_path_count 1 -format end -digits 1 > ${prefix}_$check.rpt
}

# rx_clk from the top's pin
# Pair p holds lanes 2p and 2p + 1. The partition's pin is reached where the clock meets
# the first cells inside it. Both figures are reported; rx_clock.tcl judges the lane's
# insertion over every sink.
if {$stage ne "final"} {
  set lanes {}
  puts "info  rx_clk from the top's pins is not measured with the ideal clocks of placement"
}
foreach lane [lsort -integer -unique $lanes] {
  set clock rx_clk_$lane
  set pin_name u_pair_[expr {$lane / 2}]/rx_clk_[expr {$lane % 2}]
  set source [rise_arrival [get_ports -quiet $clock] $clock]
  set inside [get_pins -quiet -of_objects [get_nets -quiet $pin_name] -filter "direction == input"]
  set registers [capturing_registers [get_ports -quiet phy_rx_*_$lane]]
  set entry [lmap pin $inside {rise_arrival $pin $clock}]
  set arrivals [lmap pin $registers {rise_arrival $pin $clock}]
  if {$source eq {} || [llength $entry] == 0 || [llength $arrivals] == 0 ||
      {} in $entry || {} in $arrivals} {
    missing lane_$lane/rx_clk "$clock reaches [llength $inside] cells on $pin_name and [llength $registers] capture registers, not all of them"
    continue
  }
  note lane_$lane/rx_to_partition [expr {[lindex [late_range $entry] 1] - [lindex $source 1]}] ps \
    "from the top's $clock pin to $pin_name"
  note lane_$lane/rx_to_capture [expr {[lindex [late_range $arrivals] 1] - [lindex $source 1]}] ps \
    "from the top's $clock pin to [llength $registers] capture registers"
}

finish $title
