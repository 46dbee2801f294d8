# Pin order of a routed level, with the order rules of the PHY and link-layer edges

read_db $::env(INPUT)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Every pin shape, with the die edge that it touches
# Supply pins are the grid's straps and stand in the abstract, not here.
set pins {}
set supplies 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supplies
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} {
        set side S
      } elseif {[$box yMax] == [$die yMax]} {
        set side N
      } elseif {[$box xMin] == [$die xMin]} {
        set side W
      } elseif {[$box xMax] == [$die xMax]} {
        set side E
      } else {
        set side -
      }
      lappend pins [list [$bterm getName] [string tolower [$bterm getIoType]] $side \
        [[$box getTechLayer] getName] [um [$box xCenter]] [um [$box yCenter]] [um [$box dx]] [um [$box dy]]]
    }
  }
}

# South and north edges west to east, west and east edges south to north
set ordered {}
foreach side {S N W E} {
  set index [expr {$side in {S N} ? 4 : 5}]
  lappend ordered {*}[lsort -real -index $index [lsearch -all -inline -index 2 $pins $side]]
}
lappend ordered {*}[lsearch -all -inline -index 2 $pins -]

set file [open $::env(OUTPUT) w]
puts $file [format "# %s: %d pins, die %.3f x %.3f um, centres and sizes in um; south and north edges west to east, west and east edges south to north" \
  $design [llength $ordered] [um [$die dx]] [um [$die dy]]]
puts $file [format "# %-26s %-6s %-4s %-5s %10s %10s %8s %8s" pin dir side layer x_um y_um width_um height_um]
foreach pin $ordered {
  puts $file [format "%-28s %-6s %-4s %-5s %10.3f %10.3f %8.3f %8.3f" {*}$pin]
}
close $file
puts "$design: [llength $ordered] signal pins written to $::env(OUTPUT), $supplies supply nets left to the abstract"

# Order rules
set results {}
proc verdict {ok item detail} {
  lappend ::results [list $ok $item $detail]
}

proc pins_of {pattern} {
  return [lsearch -all -inline -regexp -index 0 $::pins $pattern]
}

proc span {pins} {
  set xs [lmap pin $pins {lindex $pin 4}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

verdict [expr {[llength [lsearch -all -index 2 $pins -]] == 0}] edges \
  "[llength [lsearch -all -index 2 $pins -]] pins off the die edge"

# PHY pins: each lane's pins together on the south edge, lanes in bump order from the west
set lanes {}
foreach pin $pins {
  if {[regexp {^(?:phy_rx|phy_tx|rx_clk|tx_fclk|rx_rst_n)\S*_(\d+)(?:\[\d+\])?$} [lindex $pin 0] -> lane]} {
    dict lappend lanes $lane $pin
  }
}
set previous_high -1e9
set columns {}
foreach lane [lsort -integer [dict keys $lanes]] {
  set lane_pins [dict get $lanes $lane]
  set off_south [lsearch -all -inline -not -index 2 $lane_pins S]
  lassign [span $lane_pins] low high
  dict set columns $lane [list $low $high]
  set others {}
  foreach pin [lsearch -all -inline -index 2 $pins S] {
    set x [lindex $pin 4]
    if {$x >= $low && $x <= $high && [lsearch -exact -index 0 $lane_pins [lindex $pin 0]] < 0} {
      lappend others [lindex $pin 0]
    }
  }
  verdict [expr {[llength $off_south] == 0 && [llength $others] == 0 && $low > $previous_high}] \
    lane_$lane [format "%d pins from %.3f to %.3f um%s%s" [llength $lane_pins] $low $high \
      [expr {[llength $off_south] ? ", [llength $off_south] off the south edge" : ""}] \
      [expr {[llength $others] ? ", among [llength $others] pins of other groups such as [lindex $others 0]" : ""}]]
  set previous_high $high
}

# Link-layer pins: the bits that lane N carries in x16 without reversal stand over its
# column, in bit order from the west. Bits that the centre's registers take sit at the
# centre instead and are listed.
if {[llength [pins_of {^ll_}]] > 0 && [dict size $columns] > 0} {
  set centre {}
  foreach lane [lsort -integer [dict keys $columns]] {
    lassign [dict get $columns $lane] low high
    set stray {}
    set placed {}
    for {set bit 0} {$bit < 64} {incr bit} {
      set index [expr {64 * $lane + $bit}]
      foreach bus {ll_rx_data ll_tx_data} {
        set pin [lindex [pins_of "^$bus\\\[$index\\\]\$"] 0]
        if {$pin eq {}} {
          lappend stray "$bus\[$index\] missing"
          continue
        }
        set x [lindex $pin 4]
        if {[lindex $pin 2] ne "N"} {
          lappend stray [lindex $pin 0]
        } elseif {$x < $low - 0.1 || $x > $high + 0.1} {
          if {$bus eq "ll_tx_data"} {
            lappend centre [lindex $pin 0]
          } else {
            lappend stray [lindex $pin 0]
          }
        } else {
          dict lappend placed $bus $x
        }
      }
    }
    foreach bit {0 1} {
      set pin [lindex [pins_of "^ll_rx_flit_start\\\[[expr {2 * $lane + $bit}]\\\]\$"] 0]
      if {$pin eq {} || [lindex $pin 2] ne "N" || [lindex $pin 4] < $low - 0.1 || [lindex $pin 4] > $high + 0.1} {
        lappend stray "ll_rx_flit_start\[[expr {2 * $lane + $bit}]\]"
      }
    }
    set unordered {}
    dict for {bus xs} $placed {
      if {$xs ne [lsort -real $xs]} {
        lappend unordered $bus
      }
    }
    verdict [expr {[llength $stray] == 0 && [llength $unordered] == 0}] ll_lane_$lane \
      [format "bits %d to %d over %.3f to %.3f um%s%s" [expr {64 * $lane}] [expr {64 * $lane + 63}] $low $high \
        [expr {[llength $stray] ? ", outside: [lrange $stray 0 3]" : ""}] \
        [expr {[llength $unordered] ? ", out of bit order: $unordered" : ""}]]
  }

  # Clock and centre pins at the middle of the north edge
  set middle [um [$die xCenter]]
  set clock [lindex [pins_of {^core_clk$}] 0]
  verdict [expr {$clock ne {} && [lindex $clock 2] eq "N" && abs([lindex $clock 4] - $middle) < 5.0}] core_clk \
    [expr {$clock eq {} ? "missing" : [format "at %.3f um, middle %.3f um" [lindex $clock 4] $middle]}]
  foreach name $centre {
    set pin [lindex [pins_of "^[string map {[ \\\[ ] \\\]} $name]\$"] 0]
    verdict [expr {abs([lindex $pin 4] - $middle) < 10.0}] centre/$name \
      [format "at %.3f um beside the centre's registers" [lindex $pin 4]]
  }
}

set failed 0
foreach result $results {
  lassign $result ok item detail
  puts [format "%-5s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failed
  }
}
if {$failed > 0} {
  puts "FAIL  pin order of $design: $failed of [llength $results] rules fail"
  exit 1
}
puts "PASS  pin order of $design: [llength $results] rules hold"
