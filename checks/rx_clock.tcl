# rx_clk insertion per lane, from the top's pins to every sink in both levels

source [file join [file dirname [info script]] common.tcl]

set title "rx_clk insertion at [env_or CORNER {no corner}]"

# Inputs
# The target holds at SS and FF alike, and each corner has its own session, so a session
# that names no corner or lacks one of its libraries fails rather than timing another.
if {[env_or CORNER {}] ni {SS FF}} {
  give_up $title "CORNER is '[env_or CORNER {}]', not SS or FF"
}
if {[env_list MACRO_LIBS_$corner] eq {}} {
  give_up $title "no SRAM library for $corner in MACRO_LIBS_$corner"
}
foreach file [concat [corner_liberty $corner] [env_list MACRO_LIBS_$corner]] {
  need_file $title $file
}
if {$stage ne "final"} {
  give_up $title "placed levels have no clock tree to measure"
}
if {[env_or PARTITION {}] eq {}} {
  give_up $title "PARTITION names no partition to read under $design"
}
set copies [read_flat $title $design $::env(PARTITION)]

# Lanes from the top's ports and from the constraints, so that a lane whose clock the
# constraints lost still has its item
set lanes {}
foreach object [concat [get_ports -quiet rx_clk_*] [get_clocks -quiet rx_clk_*]] {
  if {[regexp {^rx_clk_(\d+)$} [get_name $object] -> lane]} {
    lappend lanes $lane
  }
}
apply_case
if {[llength $lanes] == 0} {
  give_up $title "no rx_clk port or clock in $design"
}

# Latest arrival per lane
# A sink is every clock pin that the lane's clock reaches from its port in this mode:
# registers on either edge, clock gates and SRAMs. The timer's registers are added to
# the walk's pins, and a sink that the walk reaches but the timer gives no arrival fails.
# The arrival at an inverted sink is still that of the rising edge at the port.
set insertion_limit [limit rx_insertion_ps 350]
foreach lane [lsort -integer -unique $lanes] {
  set clock rx_clk_$lane
  set port [get_ports -quiet $clock]
  set source [rise_arrival $port $clock]
  if {$source eq {}} {
    missing lane_$lane/insertion "no clock $clock at a port of that name"
    continue
  }

  set sinks {}
  foreach pin [get_fanout -from $port -flat -trace_arcs timing] {
    if {![get_property $pin is_port] && [get_property $pin direction] eq "input" &&
        [get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  if {[dict size $sinks] == 0} {
    missing lane_$lane/insertion "$clock reaches no register, clock gate or SRAM"
    continue
  }

  set latest {}
  set latest_sink {}
  set counts {register 0 gate 0 sram 0}
  set unclocked {}
  dict for {name pin} $sinks {
    set library_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $library_cell is_memory]} {
      dict incr counts sram
    } elseif {[get_property $library_cell is_clock_gate]} {
      dict incr counts gate
    } else {
      dict incr counts register
    }
    set arrival [rise_arrival $pin $clock 1]
    if {$arrival eq {}} {
      lappend unclocked $name
    } elseif {$latest eq {} || [lindex $arrival 1] > $latest} {
      set latest [lindex $arrival 1]
      set latest_sink $name
    }
  }
  if {[llength $unclocked] > 0} {
    missing lane_$lane/insertion "no rising edge of $clock at [llength $unclocked] sinks: [lrange $unclocked 0 2]"
    continue
  }

  set groups [format "%d registers, %d clock gates" [dict get $counts register] [dict get $counts gate]]
  if {[dict get $counts sram] > 0} {
    append groups ", [dict get $counts sram] SRAM pins"
  }
  judge lane_$lane/insertion [expr {$latest - [lindex $source 1]}] $insertion_limit ps max \
    "[dict size $sinks] sinks ($groups), latest at $latest_sink"
}

finish $title
