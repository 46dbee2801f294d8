# Per-lane clock and window figures of both levels as one design, at one corner

source [file join [file dirname [info script]] .. .. checks common.tcl]

set title "lane figures at $corner"
set copies [read_flat $title $design $::env(PARTITION)]
set lanes {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}

# Largest late arrival less the late arrival at a port, and the spread of the late arrivals
proc late_figures {pins clock source} {
  set arrivals {}
  set unreached 0
  foreach pin $pins {
    set arrival [rise_arrival $pin $clock]
    if {$arrival eq {}} {
      incr unreached
    } else {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return [list {} {} 0 $unreached]
  }
  lassign [late_range $arrivals] earliest latest
  return [list [expr {$latest - $source}] [expr {$latest - $earliest}] [llength $arrivals] $unreached]
}

set file [open $::env(OUTPUT) w]
puts $file [join {lane rx_capture_spread rx_capture_insertion rx_capture_registers rx_sink_insertion rx_sinks
  rx_unreached tx_pin_lag tx_pin core_insertion core_skew core_registers} "\t"]

# Receive: capture registers and every register that the lane's clock reaches, from the
# top's rx_clk pin
foreach lane $lanes {
  set clock rx_clk_$lane
  set source [lindex [rise_arrival [get_ports $clock] $clock] 1]
  lassign [late_figures [capturing_registers [get_ports phy_rx_*_$lane]] $clock $source] \
    capture_insertion capture_spread capture_count
  set sinks [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  lassign [late_figures $sinks $clock $source] sink_insertion sink_spread sink_count unreached
  set row($lane) [list $lane $capture_spread $capture_insertion $capture_count $sink_insertion $sink_count $unreached]
}

# Transmit: each data pin of the top against the lane's forwarded clock pin, late with
# late and early with early, counted from the forwarded edge's place in the waveform.
# A negative lag is data that leads the edge.
foreach lane $lanes {
  set clock tx_fclk_$lane
  set offset [rise_time $clock]
  lassign [lmap time [rise_arrival [get_ports $clock] $clock] {expr {$time - $offset}}] edge_early edge_late
  set worst {}
  set worst_pin {}
  foreach port [get_ports phy_tx_*_$lane] {
    set data [rise_arrival $port core_clk 1]
    if {$data eq {}} {
      continue
    }
    foreach lag [list [expr {[lindex $data 0] - $edge_early}] [expr {[lindex $data 1] - $edge_late}]] {
      if {$worst eq {} || abs($lag) > abs($worst)} {
        set worst $lag
        set worst_pin [get_full_name $port]
      }
    }
  }
  lappend row($lane) $worst $worst_pin
}

# core_clk in each lane's partition, from the top's core_clk pin
set source [lindex [rise_arrival [get_ports core_clk] core_clk] 1]
set registers [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
foreach copy $copies {
  set name [get_full_name $copy]
  set pins [lsearch -all -inline -glob [lmap pin $registers {get_full_name $pin}] $name/*]
  lassign [late_figures [get_pins $pins] core_clk $source] insertion skew count
  regexp {_(\d+)$} $name -> pair
  foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lappend row($lane) $insertion $skew $count
  }
}

foreach lane $lanes {
  puts $file [join [lmap value $row($lane) {
    expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}
  }] "\t"]
}
close $file
puts "PASS  $title: [llength $lanes] lanes written to $::env(OUTPUT)"
