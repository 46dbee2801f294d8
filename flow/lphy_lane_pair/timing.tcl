# lphy_lane_pair timing after the tree: corners, lane registers and clock figures

# Scenes of every mode at every corner, each corner with its own libraries only. The
# constraints of a mode are read by read_mode below.
proc read_scenes {modes corners} {
  foreach corner $corners {
    foreach file [concat [corner_liberty $corner] [env_list MACRO_LIBS_$corner]] {
      read_liberty $file
    }
  }
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [concat [corner_liberty $corner] [env_list MACRO_LIBS_$corner]]
    }
  }
  set_mode [lindex $modes 0]
}

proc scene_names {} {
  set names {}
  foreach mode $::closing_modes {
    foreach corner $::closing_corners {
      lappend names ${mode}_$corner
    }
  }
  return $names
}

# Constraints of one mode, from the file of the functional ones
# scan_en is held at one value in each mode, so its own paths are never timed. For
# repair the flow leaves it free in functional mode, so that the shift paths into SI
# are timed and get hold repair.
proc read_mode {mode {repair 0}} {
  set ::leave_scan_en_free $repair
  set_mode $mode
  read_constraints [regsub {_func\.sdc$} $::env(SDC_FILE) _$mode.sdc]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {$mode eq "func" && $repair} {
    set_false_path -from [get_ports scan_en]
  }
}

# Registers that a port reaches through buffers and inverters, or that drive it
proc port_registers {ports} {
  set registers {}
  foreach port [get_ports $ports] {
    set direction [get_property $port direction]
    set pins [expr {$direction eq "input" ? [get_fanout -from $port -endpoints_only]
                                          : [get_fanin -to $port -startpoints_only]}]
    foreach pin $pins {
      set inst [get_property $pin instance]
      if {$inst ne {} && [get_property [get_lib_cells -of_objects $inst] is_sequential]} {
        lappend registers [get_full_name $inst]
      }
    }
  }
  return [lsort -unique $registers]
}

proc capture_registers {lane} {
  return [port_registers [list "phy_rx_*_$lane"]]
}

proc launch_registers {lane} {
  return [port_registers [list "phy_tx_*_$lane"]]
}

proc clock_pin {register} {
  foreach pin [get_pins -of_objects [get_cells $register]] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  error "$register has no clock pin"
}

# Early and late arrival of a clock's rising edge at a pin, in one corner
proc clock_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin] in $corner"
  }
  return [list $early $late]
}

# Spread of arrivals over a set of register clock pins: least early, most late, and the
# spread of the midpoints
proc arrival_figures {pins clock corner} {
  set earliest {}
  set latest {}
  set middles {}
  foreach pin $pins {
    lassign [clock_arrival $pin $clock $corner] early late
    lappend earliest $early
    lappend latest $late
    lappend middles [expr {($early + $late) / 2}]
  }
  return [list [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest] \
    [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}] [llength $pins]]
}

proc clock_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [get_property $pin instance]
    if {![get_property [get_lib_cells -of_objects $inst] is_integrated_clock_gating_cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Transmit window at the partition edge
# Data counts from the core_clk edge that launches it, the forwarded clock's rising edge
# from half a period later, where the falling edge that makes it starts. The two are
# equal where the edge sits in the middle of the eye. Each arrival is taken midway
# between early and late, so that the derates, which the common leaf cancels, do not
# widen the window. Lag is the latest data after the edge, lead the edge after the
# earliest data.
proc transmit_window {lane corner} {
  set half [expr {[get_property [get_clocks core_clk] period] / 2}]
  with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_ports tx_fclk_$lane] }
  if {![regexp "\\(tx_fclk_$lane \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no edge of tx_fclk_$lane at its port in $corner:\n$text"
  }
  set edge [expr {($early + $late) / 2 - $half}]
  set data {}
  foreach port [get_ports "phy_tx_*_$lane"] {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $port }
    foreach {all early late} [regexp -all -inline {\(core_clk \^\) [rf] ([-0-9.]+):([-0-9.]+)} $text] {
      lappend data [expr {($early + $late) / 2}]
    }
  }
  set first [tcl::mathfunc::min {*}$data]
  set last [tcl::mathfunc::max {*}$data]
  return [list $edge $first $last [expr {$last - $edge}] [expr {$edge - $first}]]
}

# Clock figures of the partition in functional mode, one table per corner
proc report_clock_figures {file corners} {
  set channel [open $file w]
  foreach corner [lmap name $corners { string cat func_ $name }] {
    puts $channel "$corner (ps, early and late with derates; spread of midpoints)"
    puts $channel [format "  %-26s %8s %8s %8s %6s" group early late spread sinks]
    foreach lane {0 1} {
      set capture [lmap register [capture_registers $lane] { clock_pin $register }]
      set tree {}
      foreach pin [clock_registers rx_clk_$lane] {
        if {$pin ni $capture} {
          lappend tree $pin
        }
      }
      lassign [arrival_figures $tree rx_clk_$lane $corner] early late spread count
      puts $channel [format "  %-26s %8.1f %8.1f %8.1f %6d" "rx_clk_$lane tree" $early $late $spread $count]
      lassign [arrival_figures $capture rx_clk_$lane $corner] early late spread count
      puts $channel [format "  %-26s %8.1f %8.1f %8.1f %6d" "rx_clk_$lane capture" $early $late $spread $count]
      set launch [lmap register [launch_registers $lane] { clock_pin $register }]
      lassign [arrival_figures $launch core_clk $corner] early late spread count
      puts $channel [format "  %-26s %8.1f %8.1f %8.1f %6d" "core_clk launch $lane" $early $late $spread $count]
    }
    lassign [arrival_figures [clock_registers core_clk] core_clk $corner] early late spread count
    puts $channel [format "  %-26s %8.1f %8.1f %8.1f %6d" "core_clk all" $early $late $spread $count]
    puts $channel [format "  %-26s %8s %8s %8s %8s %8s" window edge data_first data_last lag lead]
    foreach lane {0 1} {
      puts $channel [format "  %-26s %8.1f %8.1f %8.1f %8.1f %8.1f" "tx_fclk_$lane" \
        {*}[transmit_window $lane $corner]]
    }
  }
  close $channel
}

# Worst slack by group, side, mode and corner, and total negative slack
proc report_slacks {file scenes} {
  set channel [open $file w]
  foreach scene $scenes {
    foreach side {max min} {
      with_output_to_variable text { report_checks -path_delay $side -scenes $scene -format slack_only -digits 1 }
      puts $channel "$scene [dict get {max setup min hold} $side]\n$text"
    }
  }
  with_output_to_variable text { report_tns -max -digits 1 }
  puts $channel "setup $text"
  with_output_to_variable text { report_tns -min -digits 1 }
  puts $channel "hold $text"
  close $channel
}

# Cell count, threshold flavours and utilization, without taps and fill
proc report_cell_figures {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts {L 0 R 0 SL 0}
  set cells 0
  set area 0.0
  set taps 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $size}]
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set core [[$block getCoreArea] dx]
  set core_area [expr {double($core) * [[$block getCoreArea] dy] / $dbu / $dbu}]
  set channel [open $file w]
  puts $channel [format "cells %d, area %.1f um2, utilization %.1f%% (%.1f%% with taps)" $cells $area \
    [expr {100 * $area / $core_area}] [expr {100 * ($area + $taps) / $core_area}]]
  dict for {flavour count} $counts {
    puts $channel [format "%-3s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
  }
  close $channel
}
