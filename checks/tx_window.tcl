# Transmit window at the partition edge: each lane's data pins against its forwarded clock

source [file join [file dirname [info script]] common.tcl]

set title "tx window at $corner"
read_level $title $design

set lanes {}
foreach clock [get_clocks -quiet tx_fclk_*] {
  if {[regexp {^tx_fclk_(\d+)$} [get_name $clock] -> lane]} {
    lappend lanes $lane
  }
}
apply_case
if {[llength $lanes] == 0} {
  give_up $title "no forwarded clock tx_fclk in $::env(SDC_FILE)"
}

set window_limit [limit tx_window_ps 40]
set launch_clock core_clk
set table [open $reports/tx_window_$corner.rpt w]
puts $table [format "%-24s %10s %10s %10s %10s" pin data_early data_late lag_early lag_late]

# Data against the forwarded edge
# The data leaves on core_clk's rising edge, and the forwarded rising edge comes from
# its falling edge, so that edge is counted from its own place in the waveform. Data
# and edge are compared on the same side, late with late and early with early.
foreach lane [lsort -integer -unique $lanes] {
  set clock tx_fclk_$lane
  set edge [rise_arrival [get_ports -quiet $clock] $clock]
  if {$edge eq {}} {
    missing lane_$lane "no rising edge of $clock at its port"
    continue
  }
  set offset [rise_time $clock]
  lassign [lmap time $edge {expr {$time - $offset}}] edge_early edge_late

  set ports [get_ports -quiet phy_tx_*_$lane]
  set worst 0.0
  set worst_pin {}
  set unlaunched {}
  foreach port $ports {
    set data [rise_arrival $port $launch_clock 1]
    if {$data eq {}} {
      lappend unlaunched [get_full_name $port]
      continue
    }
    lassign $data data_early data_late
    set lag_early [expr {$data_early - $edge_early}]
    set lag_late [expr {$data_late - $edge_late}]
    puts $table [format "%-24s %10.1f %10.1f %10.1f %10.1f" [get_full_name $port] $data_early \
      $data_late $lag_early $lag_late]
    foreach lag [list $lag_early $lag_late] {
      if {$worst_pin eq {} || abs($lag) > abs($worst)} {
        set worst $lag
        set worst_pin [get_full_name $port]
      }
    }
  }
  if {[llength $ports] == 0 || [llength $unlaunched] > 0} {
    missing lane_$lane "[llength $ports] data pins, not launched by $launch_clock: [lrange $unlaunched 0 2]"
    continue
  }
  judge lane_$lane/window [expr {abs($worst)}] $window_limit ps max \
    [format "%d pins, %s %s the edge by %.1f ps (edge at %.1f to %.1f ps)" [llength $ports] \
      $worst_pin [expr {$worst < 0 ? "leads" : "trails"}] [expr {abs($worst)}] $edge_early $edge_late]
}
close $table

finish $title
