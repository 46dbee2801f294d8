# Faults that stop the flow: a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro and an unconnected supply

source [file join [file dirname [info script]] stage.tcl]

read_db $::env(INPUT)
read_corner_liberty SS
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set failures {}

# Constraints
foreach query $unmatched_queries {
  lappend failures "constraint matches nothing: $query"
}

# Unconstrained endpoints
# Two kinds are exempt, each found by query and listed with its reason. Every other
# endpoint that check_setup names stops the flow.
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
set channel [open $reports/unconstrained.rpt]
set endpoints {}
set listing 0
foreach line [split [read $channel] "\n"] {
  if {[string match "*unconstrained endpoint*" $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend endpoints $name
  } else {
    set listing 0
  }
}
close $channel

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] [get_name $clock]
  }
}

set unconstrained {}
foreach name $endpoints {
  set port [get_ports -quiet $name]
  set pin [expr {$port eq {} ? [sta::find_pin $name] : {}}]
  if {$port ne {} && [dict exists $clock_sources $name]} {
    # Exempt: a port that is the source of a clock (a forwarded clock) times its lane's outputs, not data of its own.
    puts "exempt: $name carries clock [dict get $clock_sources $name], which times its lane's outputs"
  } elseif {$pin ni {{} NULL} && [sta::pin_sim_logic_value $pin] in {0 1} &&
            [get_property $pin direction] eq "input" && ![get_property $pin is_register_clock] &&
            [get_property [get_lib_cells -of_objects [get_property $pin instance]] is_sequential]} {
    # Exempt: a register input on a constant net (a reset synchronizer's first stage, tied high) has no data to time.
    puts "exempt: $name is held at [sta::pin_sim_logic_value $pin] by net [get_full_name [get_nets -of_objects $pin]]"
  } else {
    lappend unconstrained $name
  }
}
foreach name [lrange $unconstrained 0 9] {
  lappend failures "unconstrained endpoint: $name"
}
if {[llength $unconstrained] > 10} {
  lappend failures "[expr {[llength $unconstrained] - 10}] more unconstrained endpoints, see $reports/unconstrained.rpt"
}

# Macros: placed and fixed, on the manufacturing grid, inside the core, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supplies: every supply pin on a net of its kind, and every supply net joined
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  lappend failures "$open_pins supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -error_file $reports/grid_[$net getName].rpt}]} {
      lappend failures "supply net [$net getName] is not joined, see $reports/grid_[$net getName].rpt"
    }
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FLOW CHECK FAIL: $failure"
  }
  exit 1
}
puts "flow checks: [llength $macros] macros, supplies joined, every endpoint constrained or exempt"
