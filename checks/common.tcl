# Reading and judging common to the project's own checks

source [file join [file dirname [info script]] .. flow common stage.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Routed databases with their extracted parasitics, or placed ones with estimates while
# no routed database exists
set stage [env_or CHECK_STAGE final]
if {$stage ni {final place}} {
  error "CHECK_STAGE is $stage, not final or place"
}
set corner [env_or CORNER SS]
set mode [env_or MODE func]
set build_dir [env_or BUILD_DIR build]
set check_dir [env_or CHECK_DIR $build_dir/own_checks]
set results {}
set noted 0

# Figures and verdicts
# A limit may be tightened from the environment (LIMIT_NAME), never relaxed, so a bad
# input can be shown to fail without touching the script.
proc limit {name value {sense max}} {
  set override [env_or LIMIT_[string toupper $name] {}]
  if {$override eq {}} {
    return $value
  }
  if {$sense eq "max"} {
    return [expr {min($value, $override)}]
  }
  return [expr {max($value, $override)}]
}

# With sense max the figure may not exceed the limit, with min it may not fall below it
proc judge {item figure limit unit {sense max} {detail {}}} {
  if {$sense eq "max"} {
    set margin [expr {$limit - $figure}]
  } else {
    set margin [expr {$figure - $limit}]
  }
  set scale [expr {max(abs($limit), 1.0)}]
  lappend ::results [list $item [expr {$margin >= 0}] $figure $limit $unit $sense $detail \
    [expr {$margin / $scale}]]
}

# An item that could not be measured fails, and counts as the worst.
proc missing {item reason} {
  lappend ::results [list $item 0 {} {} {} max $reason -1e9]
}

proc note {item figure unit {detail {}}} {
  incr ::noted
  set digits [expr {$unit in {nets pins endpoints} ? 0 : 1}]
  puts [format "info  %-36s %10.*f %-3s %s" $item $digits $figure $unit $detail]
}

proc describe {result} {
  lassign $result item ok figure limit unit sense detail
  if {$figure eq {}} {
    return [format "%-36s %10s     %s" $item "none" $detail]
  }
  set relation [expr {$sense eq "max" ? "at most" : "at least"}]
  set digits [expr {$unit eq "um" ? 3 : 1}]
  return [format "%-36s %10.*f %-3s %s %.*f %s  %s" $item $digits $figure $unit $relation $digits \
    $limit $unit $detail]
}

# Prints every item and a last line with the worst of them, and ends the session with
# status 1 on any failure.
proc finish {title} {
  if {[llength $::results] == 0 && $::noted > 0} {
    puts "PASS  $title: $::noted figures reported, none judged"
    exit 0
  }
  if {[llength $::results] == 0} {
    give_up $title "nothing was measured"
  }
  set failed 0
  foreach result $::results {
    set ok [lindex $result 1]
    puts "[expr {$ok ? "pass" : "FAIL"}]  [describe $result]"
    if {!$ok} {
      incr failed
    }
  }
  set worst [lindex [lsort -real -index 7 $::results] 0]
  set summary "$title: worst [regsub -all { +} [describe $worst] { }]; $failed of [llength $::results] items fail"
  if {$failed > 0} {
    puts "FAIL  $summary"
    exit 1
  }
  puts "PASS  $summary"
  exit 0
}

proc give_up {title reason} {
  puts "FAIL  $title: $reason"
  exit 1
}

proc need_file {title path} {
  if {![file readable $path]} {
    give_up $title "cannot read $path"
  }
  return $path
}

# Every loaded net driven by a cell must carry parasitics from the extraction. Ports,
# constants and dangling outputs are left out. Placed levels are only counted, since
# their estimates leave the clock nets out.
proc check_parasitics {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set drivers {}
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq {} || [get_ports -quiet $name] ne {}} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq {} || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]] > 0} {
      lappend drivers $name
    }
  }
  if {$::stage eq "final" && [llength $drivers] > 0} {
    missing parasitics "[llength $drivers] loaded nets without parasitics, such as [lrange $drivers 0 2]"
  } elseif {[llength $drivers] > 0} {
    note parasitics/unannotated [llength $drivers] nets "loaded, without parasitics"
  }
}

# A known fault may be put in after the design is read, to show that a check finds it.
proc apply_case {} {
  foreach file [env_list CHECK_CASE] {
    puts "case: $file"
    uplevel #0 [list source $file]
  }
}

# One level's database at one corner, with its own constraints and propagated clocks.
# The constraints are read before the parasitics, whose reading also settles the port
# loads that the constraints set.
proc read_level {title level} {
  set database [need_file $title $::build_dir/$level/$::stage.odb]
  if {$::stage eq "final"} {
    set parasitics [need_file $title $::build_dir/$level/final.spef]
  }
  read_db $database
  read_corner_liberty $::corner
  set ::clock_tree_built [expr {$::stage eq "final"}]
  read_constraints [need_file $title $::env(SDC_FILE)]
  if {$::stage eq "final"} {
    read_spef $parasitics
  } else {
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]
  check_parasitics
}

# Both levels as one design: the top's netlist with the partition's netlist as its
# module, each level's parasitics on its own instances, and the top's constraints.
# Placed levels are timed with ideal clocks, since their clock nets have no tree.
proc read_flat {title top partition} {
  set top_netlist [need_file $title $::build_dir/$top/$::stage.v]
  set partition_netlist [need_file $title $::build_dir/$partition/$::stage.v]
  if {$::stage eq "final"} {
    set top_parasitics [need_file $title $::build_dir/$top/final.spef]
    set partition_parasitics [need_file $title $::build_dir/$partition/final.spef]
  } else {
    set top_parasitics [need_file $title $::check_dir/${top}_place.spef]
    set partition_parasitics [need_file $title $::check_dir/${partition}_place.spef]
  }
  set sdc [need_file $title $::env(SDC_FILE)]

  read_corner_liberty $::corner
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design $top

  set copies [get_cells -quiet -filter "ref_name == $partition" *]
  if {[llength $copies] == 0} {
    give_up $title "$top holds no instance of $partition"
  }
  set ::clock_tree_built [expr {$::stage eq "final"}]
  read_sdc $sdc
  read_spef $top_parasitics
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $partition_parasitics
  }
  if {$::stage eq "final"} {
    set_propagated_clock [all_clocks]
  }
  check_parasitics
  return $copies
}

# Early and late arrival, in ps, of what a clock's rising edge launches at a pin: the
# pin's rising transition, or with any_transition either one. Nothing where that clock
# does not reach the pin.
proc rise_arrival {pin clock {any_transition 0}} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set head "($clock ^) "
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  set line [lindex [split [string range $text [expr {$at + [string length $head]}] end] "\n"] 0]
  set early {}
  set late {}
  foreach {transition times} $line {
    if {$transition eq "f" && !$any_transition} {
      continue
    }
    if {[scan $times %f:%f first last] == 2} {
      lappend early $first
      lappend late $last
    }
  }
  if {[llength $late] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Least and largest late value of a list of {early late} pairs
proc late_range {arrivals} {
  set late [lmap arrival $arrivals {lindex $arrival 1}]
  return [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}

# The time of a clock's rising edge in its waveform, in ps
proc rise_time {clock} {
  return [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
}

# Clock pins of the registers whose data inputs a set of ports reach through
# combinational cells. The walk goes on inside a partition from the net behind each
# boundary pin that it meets.
proc capturing_registers {ports} {
  set seen {}
  set clock_pins {}
  set sources $ports
  while {[llength $sources] > 0} {
    set inside {}
    foreach pin [get_fanout -from $sources] {
      if {[get_property $pin is_port] || [get_property $pin direction] eq "output"} {
        foreach boundary [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
          if {[get_property $boundary is_hierarchical]} {
            lappend inside {*}[get_nets -quiet [get_full_name $boundary]]
          }
        }
        continue
      }
      if {[get_property $pin is_register_clock]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set library_cell [get_lib_cells -quiet -of_objects $cell]
      set name [get_full_name $cell]
      if {$library_cell eq {} || ![get_property $library_cell is_sequential] || [dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      lappend clock_pins {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    }
    set sources $inside
  }
  return $clock_pins
}
