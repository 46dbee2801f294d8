# core_clk skew and insertion: within the partition alone, or across both levels when
# PARTITION names the partition under the top

source [file join [file dirname [info script]] common.tcl]

set clock core_clk
set flat [expr {[env_or PARTITION {}] ne {}}]
set title "$clock [expr {$flat ? "across levels" : "in the partition"}] at $corner"
if {$flat} {
  set copies [read_flat $title $design $::env(PARTITION)]
  set_propagated_clock [all_clocks]
} else {
  read_level $title $design
}
apply_case
if {[get_clocks -quiet $clock] eq {} || [get_ports -quiet $clock] eq {}} {
  give_up $title "no clock $clock at a port of that name"
}

# The targets hold at the slow corner, and other corners are only reported.
proc weigh {item figure limit detail} {
  if {$::corner eq "SS"} {
    judge $item $figure $limit ps max $detail
  } else {
    note $item $figure ps "$detail (limit $limit ps at SS)"
  }
}

# Sinks
# Registers on the rising edge, and the clock pins of clock gates and SRAMs that the
# clock reaches
set registers {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
    lappend registers $pin
  }
}
if {[llength $registers] == 0} {
  give_up $title "no register on $clock"
}
set gates {}
set macros {}
foreach library_cell [get_lib_cells -quiet */*] {
  if {[get_property $library_cell is_clock_gate]} {
    set kind gates
  } elseif {[get_property $library_cell is_memory]} {
    set kind macros
  } else {
    continue
  }
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == [get_name $library_cell]" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock] && [rise_arrival $pin $clock] ne {}} {
        lappend $kind $pin
      }
    }
  }
}

# Late arrivals by sink, and at the clock port
# A register that the clock reaches only through a clock mux input which this mode does
# not select, and that another clock reaches instead, is that clock's sink here (the
# partitions' receive registers take scan_clk from the core_clk trunk in shift mode).
# A register that no clock reaches stays a missing sink.
set source [lindex [rise_arrival [get_ports $clock] $clock] 1]
set unclocked {}
set elsewhere 0
set other_clocks {}
foreach other [all_clocks] {
  if {[get_name $other] ne $clock} {
    lappend other_clocks [get_name $other]
  }
}
proc other_clock_reaches {pin} {
  foreach other $::other_clocks {
    if {[rise_arrival $pin $other] ne {}} {
      return 1
    }
  }
  return 0
}
proc arrivals_of {pins} {
  set found {}
  foreach pin $pins {
    set arrival [rise_arrival $pin $::clock]
    if {$arrival eq {}} {
      if {[other_clock_reaches $pin]} {
        incr ::elsewhere
      } else {
        lappend ::unclocked [get_full_name $pin]
      }
    } else {
      dict set found [get_full_name $pin] [lindex $arrival 1]
    }
  }
  return $found
}
set register_arrivals [arrivals_of $registers]
set gate_arrivals [arrivals_of $gates]
set macro_arrivals [arrivals_of $macros]
if {[llength $unclocked] > 0} {
  missing sinks "$clock does not reach [llength $unclocked] sinks: [lrange $unclocked 0 2]"
}
if {$elsewhere > 0} {
  puts [format "info  %-36s %10d     registers that another clock reaches in this mode" sinks/elsewhere $elsewhere]
}

proc spread {arrivals} {
  set times [dict values $arrivals]
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

proc inside {arrivals prefix} {
  return [dict filter $arrivals key $prefix*]
}

# Skew is the spread of the registers' late arrivals. A clock gate's own clock pin sits
# above the subtree that it gates, so it leads its registers by that subtree by design;
# its arrival is reported beside the skew, and its enable is timed by the gating check.
proc report_gates {item arrivals} {
  if {[dict size $arrivals] > 0} {
    set times [dict values $arrivals]
    note $item [tcl::mathfunc::min {*}$times] ps \
      [format "to %.1f ps at %d clock gates" [tcl::mathfunc::max {*}$times] [dict size $arrivals]]
  }
}

set skew_limit [limit core_skew_ps 80]
if {$flat} {
  # Each copy of the partition on its own, then every register and SRAM together
  set level_limit [limit core_level_skew_ps 100]
  set insertion_limit [limit core_insertion_ps 595]
  foreach copy $copies {
    set name [get_full_name $copy]
    set sinks [inside $register_arrivals $name/]
    if {[dict size $sinks] == 0} {
      missing $name/skew "no register on $clock in $name"
      continue
    }
    weigh $name/skew [spread $sinks] $skew_limit "[dict size $sinks] registers"
  }
  report_gates gates/arrival $gate_arrivals
  set all_sinks [dict merge $register_arrivals $macro_arrivals]
  weigh levels/skew [spread $all_sinks] $level_limit \
    "[dict size $register_arrivals] registers and [dict size $macro_arrivals] SRAM clock pins"
  set latest [tcl::mathfunc::max {*}[dict values $register_arrivals]]
  weigh levels/insertion [expr {$latest - $source}] $insertion_limit "from the top's $clock pin"
} else {
  weigh partition/skew [spread $register_arrivals] $skew_limit \
    "[dict size $register_arrivals] registers"
  report_gates partition/gate_arrival $gate_arrivals
  set latest [tcl::mathfunc::max {*}[dict values $register_arrivals]]
  note partition/insertion [expr {$latest - $source}] ps "from the partition's $clock pin"
}

finish $title
