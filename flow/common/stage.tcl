# Reading and writing common to the layout stages

source [file join [file dirname [info script]] platform.tcl]

set design $::env(DESIGN)
set reports $::env(REPORTS)
file mkdir $reports

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc read_corner_liberty {corner} {
  foreach file [corner_liberty $corner] {
    read_liberty $file
  }
  foreach file [env_list MACRO_LIBS_$corner] {
    read_liberty $file
  }
}

proc read_physical_views {} {
  read_lef $::tech_lef
  foreach file $::cell_lefs {
    read_lef $file
  }
  foreach file [env_list MACRO_LEFS] {
    read_lef $file
  }
}

# Ports by name, a bus bit by bit in index order
proc port_names {ports} {
  set names {}
  foreach port $ports {
    set bits {}
    foreach term [[ord::get_db_block] getBTerms] {
      set name [$term getName]
      if {$name eq $port || [string first "$port\[" $name] == 0} {
        lappend bits $name
      }
    }
    if {[llength $bits] == 0} {
      error "no port $port"
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Queries that match nothing are collected while the constraints are read, pattern by
# pattern, so that the flow can stop on a constraint that names nothing.
set unmatched_queries {}
set query_value_options {-filter -of_objects}

proc watch_queries {} {
  foreach query {get_ports get_pins get_nets get_cells get_clocks get_lib_cells} {
    rename ::$query ::watched_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::watched_QUERY {*}$args]
      if {"-quiet" ni $args && "-of_objects" ni $args && [llength $args] > 0} {
        set options [lrange $args 0 end-1]
        set patterns [lindex $args end]
        if {[lindex $options end] in $::query_value_options} {
          set patterns {}
        }
        foreach pattern $patterns {
          if {[llength [::watched_QUERY -quiet {*}$options $pattern]] == 0} {
            lappend ::unmatched_queries "QUERY $pattern"
          }
        }
      }
      return $found
    }]
  }
}

proc unwatch_queries {} {
  foreach query {get_ports get_pins get_nets get_cells get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::watched_$query ::$query
  }
}

# Constraints, wires and the specification's margins
proc read_constraints {sdc_file} {
  watch_queries
  read_sdc $sdc_file
  unwatch_queries

  source $::platform_dir/setRC.tcl
  # The platform's clock wire (51 ohm/um) is far above M5, on which the tree is routed.
  set_wire_rc -clock -layer M5

  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_clock_uncertainty -setup 30 [all_clocks]
  set_clock_uncertainty -hold 10 [all_clocks]
}

proc save_stage {} {
  write_db $::env(OUTPUT)
  write_def [file rootname $::env(OUTPUT)].def
}
