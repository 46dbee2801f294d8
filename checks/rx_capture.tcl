# Receive capture of the partition: rx_clk arrival spread per lane

source [file join [file dirname [info script]] common.tcl]

set title "rx capture at $corner"
read_level $title $design

set lanes {}
foreach clock [get_clocks -quiet rx_clk_*] {
  if {[regexp {^rx_clk_(\d+)$} [get_name $clock] -> lane]} {
    lappend lanes $lane
  }
}
apply_case
if {[llength $lanes] == 0} {
  give_up $title "no rx_clk clock in $::env(SDC_FILE)"
}

set spread_limit [limit rx_spread_ps 80]

# Capture registers per lane
# The insertion target covers every sink of the lane from the top's pins, which only
# both levels read together show, so the capture registers' share from the partition's
# pin is reported here and not judged.
foreach lane [lsort -integer -unique $lanes] {
  set clock rx_clk_$lane
  set pins [capturing_registers [get_ports -quiet phy_rx_*_$lane]]
  if {[llength $pins] == 0} {
    missing lane_$lane "no register captures phy_rx_*_$lane"
    continue
  }
  set source [rise_arrival [get_ports -quiet $clock] $clock]
  if {$source eq {}} {
    missing lane_$lane "no clock $clock at a port of that name"
    continue
  }

  set arrivals {}
  set unclocked {}
  foreach pin $pins {
    set arrival [rise_arrival $pin $clock]
    if {$arrival eq {}} {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend arrivals $arrival
    }
  }
  if {[llength $unclocked] > 0} {
    missing lane_$lane "$clock does not reach [llength $unclocked] capture registers: [lrange $unclocked 0 2]"
    continue
  }

  lassign [late_range $arrivals] earliest latest
  judge lane_$lane/spread [expr {$latest - $earliest}] $spread_limit ps max \
    "[llength $pins] registers"
  note lane_$lane/capture_insertion [expr {$latest - [lindex $source 1]}] ps \
    "from the partition's $clock pin"
}

finish $title
