# Timed endpoints in shift mode with the Liberty's default arcs and with its conditional
# arcs alone, on both levels together

source [file join [file dirname [info script]] common.tcl]

set title "shift arcs at $corner"
set copies [read_flat $title $design $::env(PARTITION)]
apply_case

# The class of an endpoint: its cell's family without drive and threshold, and its pin
proc endpoint_class {pin} {
  if {[get_property $pin is_port]} {
    return "port [get_property [get_ports -quiet [get_full_name $pin]] direction]"
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  regsub {x[0-9p]+[a-z]*_ASAP7_75t_(R|L|SL)$} $master {} family
  return "$family [get_property $pin lib_pin_name]"
}

proc finite {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

# Slack of every endpoint on each side, where it is timed
proc endpoint_slacks {endpoints} {
  set slacks {}
  foreach pin $endpoints {
    foreach check {setup hold} property {slack_max slack_min} {
      set slack [get_property $pin $property]
      if {[finite $slack]} {
        dict set slacks [get_full_name $pin] $check $slack
      }
    }
  }
  return $slacks
}

# A cell's unloaded output counts as an endpoint in the timer, with the slack of what
# runs through it. Only checks and ports are counted.
set endpoints [lmap pin [sta::endpoints] {
  if {![get_property $pin is_port] && [get_property $pin direction] ne "input"} {
    continue
  }
  set pin
}]
if {[llength $endpoints] == 0} {
  give_up $title "no endpoint"
}
set classes {}
set pins {}
foreach pin $endpoints {
  dict set classes [get_full_name $pin] [endpoint_class $pin]
  dict set pins [get_full_name $pin] $pin
}
set before [endpoint_slacks $endpoints]
set ::sta_cond_default_arcs_enabled 0
set after [endpoint_slacks $endpoints]

# Counts by class, and each endpoint that loses or gains a check
set allowed {{SDFH D} {SDFL D} {ICG ENA}}
set counts {}
set lost {}
set bounded 0
set gained {}
set largest {setup {0 {}} hold {0 {}}}
dict for {name class} $classes {
  foreach check {setup hold} {
    set was [expr {[dict exists $before $name $check] ? [dict get $before $name $check] : {}}]
    set now [expr {[dict exists $after $name $check] ? [dict get $after $name $check] : {}}]
    dict incr counts [list $class $check before] [expr {$was ne {}}]
    dict incr counts [list $class $check after] [expr {$now ne {}}]
    if {$was ne {} && $now eq {}} {
      dict lappend lost [list $class $check] $name
    } elseif {$was eq {} && $now ne {}} {
      dict lappend gained [list $class $check] $name
    } elseif {$was ne {} && $class in $allowed} {
      # A path delay bound (the resets' maximum delay) stays without the check.
      incr bounded
    } elseif {$was ne {} && abs($now - $was) > abs([lindex [dict get $largest $check] 0])} {
      dict set largest $check [list [expr {$now - $was}] $name]
    }
  }
}

# Only a scan flop's D pin under SE at 1, and a clock gate's enable under SE at 1, may
# lose their checks.
set table [open $reports/shift_arcs_$corner.tsv w]
puts $table "cell\tpin\tsetup before\tsetup after\thold before\thold after"
foreach class [lsort -unique [dict values $classes]] {
  set row [list {*}$class]
  foreach check {setup hold} {
    foreach phase {before after} {
      lappend row [expr {[dict exists $counts [list $class $check $phase]] ?
        [dict get $counts [list $class $check $phase]] : 0}]
    }
  }
  if {[lindex $row 2] + [lindex $row 4] > 0} {
    puts $table [join $row "\t"]
  }
}
close $table

foreach check {setup hold} {
  set total_before 0
  set total_after 0
  dict for {key count} $counts {
    lassign $key class side phase
    if {$side eq $check} {
      incr total_$phase $count
    }
  }
  note $check/endpoints_before $total_before endpoints "with the default arcs"
  note $check/endpoints_after $total_after endpoints "with the conditional arcs alone"
  lassign [dict get $largest $check] change name
  note $check/largest_change $change ps "on an endpoint that keeps its check, $name"
}

note bounded_without_check $bounded endpoints "scan flops' D pins and gates' enables left with a path delay bound alone"
set unexpected {}
dict for {key names} $lost {
  lassign $key class check
  note lost/[join $class _]/$check [llength $names] endpoints "such as [lindex $names 0]"
  if {$class ni $allowed} {
    lappend unexpected "$check on [llength $names] $class pins, such as [lindex $names 0]"
    continue
  }
  set held 0
  foreach name $names {
    set enable [get_pins -quiet -of_objects [get_cells -of_objects [dict get $pins $name]] \
      -filter "lib_pin_name == SE"]
    if {$enable eq {} || [sta::pin_sim_logic_value $enable] ne "1"} {
      lappend unexpected "$check on $name, whose SE is not held at 1"
      break
    }
  }
}
dict for {key names} $gained {
  lassign $key class check
  lappend unexpected "$check gained on [llength $names] $class pins, such as [lindex $names 0]"
}
if {[llength $unexpected] > 0} {
  missing checks_changed "[llength $unexpected] changes other than scan flops' D pins and clock gates' enables under SE at 1: [join [lrange $unexpected 0 2] {; }]"
} else {
  judge checks_changed 0 0 classes max "other than scan flops' D pins and clock gates' enables under SE at 1"
}

finish $title
