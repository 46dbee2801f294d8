# The PHY's Liberty, abstract and wrapper, from the top's pin order (tclsh phy_view.tcl PINS TOP FOLDER)

lassign $argv pin_file top folder
set cell lphy_phy_model

# PHY side of the budgets (ps, fF)
# Receive words leave the PHY 120 to 400 ps after the lane's rx_clk edge at the pins.
# The PHY captures transmit words with 400 ps of setup and 100 ps of hold around the
# rising edge of tx_fclk. Every PHY input loads as the specification's 10 fF port load.
set launch_early 120
set launch_late 400
set setup 400
set hold 100
set pin_load 10
set output_transition 20
set height 20.0
set layers {M1 M2 M3 M4 M5 M6 M7}

# Pins
# Every south-edge pin of a lane becomes a PHY pin of the other direction straight below
# it, so the PHY's north edge meets the top's pins when the PHY is placed at
# (0, -height) under the top at the origin.
set pins {}
set others {}
set file [open $pin_file]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq {}} {
    continue
  }
  lassign $line name direction side layer x y width length
  if {$side eq "S" && [regexp {^(phy_rx|phy_tx|rx_clk|tx_fclk|rx_rst_n)\S*_(\d+)(?:\[\d+\])?$} $name -> group lane]} {
    lappend pins [list $name $direction $layer $x $width $length $group $lane]
  } else {
    lappend others [list $name $direction]
  }
}
close $file
if {[llength $pins] == 0} {
  error "no lane pins on the south edge in $pin_file"
}
set width [lindex [regexp -inline {die ([0-9.]+) x} [exec head -n 1 $pin_file]] 1]

# Buses by base name, with their widths, in the order that the pins first appear
proc buses_of {entries} {
  set buses {}
  foreach entry $entries {
    lassign $entry name direction
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set high [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit) : $bit}]
      dict set buses $base [list $direction $high]
    } else {
      dict set buses $name [list $direction {}]
    }
  }
  return $buses
}
set phy_buses [buses_of [lmap pin $pins {lrange $pin 0 1}]]
set other_buses [buses_of $others]

proc flip {direction} {
  return [expr {$direction eq "input" ? "output" : "input"}]
}

# Liberty, one file for each side of the window
foreach {variant launch} [list early $launch_early late $launch_late] {
  set lib [open $folder/${cell}_$variant.lib w]
  puts $lib "/* PHY of $top at its pins, $variant arcs */"
  puts $lib "library (${cell}_$variant) {"
  puts $lib {  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, ff);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;}
  dict for {name entry} $phy_buses {
    lassign $entry direction high
    if {$high ne {}} {
      puts $lib "  type (${name}_bus) {\n    base_type : array;\n    data_type : bit;\n    bit_width : [expr {$high + 1}];\n    bit_from : $high;\n    bit_to : 0;\n  }"
    }
  }
  puts $lib "  cell ($cell) {"
  puts $lib "    area : [format %.3f [expr {$width * $height}]];"
  puts $lib "    dont_touch : true;"
  puts $lib "    dont_use : true;"
  dict for {name entry} $phy_buses {
    lassign $entry direction high
    set lane [lindex [regexp -inline {_(\d+)$} $name] 1]
    set pin_direction [flip $direction]
    set body {}
    if {$name eq "rx_clk_$lane"} {
      append body "      clock : true;\n"
    } elseif {$name eq "tx_fclk_$lane"} {
      append body "      clock : true;\n      capacitance : $pin_load;\n"
    } elseif {[string match phy_rx_* $name]} {
      foreach edge {rise fall} {
        append timing "        cell_$edge (scalar) { values (\"$launch\"); }\n"
        append timing "        ${edge}_transition (scalar) { values (\"$output_transition\"); }\n"
      }
      append body "      timing () {\n        related_pin : \"rx_clk_$lane\";\n        timing_type : rising_edge;\n$timing      }\n"
      unset timing
    } elseif {[string match phy_tx_* $name]} {
      append body "      capacitance : $pin_load;\n"
      foreach {kind value} [list setup_rising $setup hold_rising $hold] {
        append body "      timing () {\n        related_pin : \"tx_fclk_$lane\";\n        timing_type : $kind;\n"
        append body "        rise_constraint (scalar) { values (\"$value\"); }\n"
        append body "        fall_constraint (scalar) { values (\"$value\"); }\n      }\n"
      }
    }
    # rx_rst_n is asynchronous and carries no arc.
    if {$high eq {}} {
      puts $lib "    pin ($name) {\n      direction : $pin_direction;\n$body    }"
    } else {
      puts $lib "    bus ($name) {\n      bus_type : ${name}_bus;\n      direction : $pin_direction;\n$body    }"
    }
  }
  puts $lib "  }\n}"
  close $lib
}

# Abstract
# Each pin is the top's pin mirrored across the shared edge. The other layers are
# blocked over the whole model, and the pin layer up to a track below the pins.
set lef [open $folder/$cell.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $cell\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $cell 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
set pin_layers {}
set deepest 0.0
foreach pin $pins {
  lassign $pin name direction layer x pin_width length group lane
  dict set pin_layers $layer 1
  set deepest [expr {max($deepest, $length)}]
  set use [expr {$group in {rx_clk tx_fclk} ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $name\n    DIRECTION [string toupper [flip $direction]] ;\n    USE $use ;\n    PORT"
  puts $lef [format "      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;" $layer [expr {$x - $pin_width / 2}] \
    [expr {$height - $length}] [expr {$x + $pin_width / 2}] $height]
  puts $lef "    END\n  END $name"
}
puts $lef "  OBS"
foreach layer $layers {
  set top_edge [expr {[dict exists $pin_layers $layer] ? $height - $deepest - 0.1 : $height}]
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $top_edge]
}
puts $lef "  END\nEND $cell\n\nEND LIBRARY"
close $lef

# Wrapper: the top and the PHY, with the top's other ports as its own
proc declarations {buses} {
  set lines {}
  dict for {name entry} $buses {
    lassign $entry direction high
    lappend lines [expr {$high eq {} ? "  $direction $name;" : "  $direction \[$high:0\] $name;"}]
  }
  return $lines
}
proc connections {buses} {
  return [lmap name [dict keys $buses] {string cat "." $name "(" $name ")"}]
}
set wrapper [open $folder/${top}_with_phy.v w]
puts $wrapper "// $top with the PHY abutted at its south edge\n"
puts $wrapper "module ${top}_with_phy ([join [dict keys $other_buses] {, }]);"
puts $wrapper [join [declarations $other_buses] "\n"]
dict for {name entry} $phy_buses {
  lassign $entry direction high
  puts $wrapper [expr {$high eq {} ? "  wire $name;" : "  wire \[$high:0\] $name;"}]
}
set all [connections [dict merge $other_buses $phy_buses]]
puts $wrapper "\n  $top u_lphy (\n    [join $all ",\n    "]\n  );\n"
puts $wrapper "  $cell u_phy (\n    [join [connections $phy_buses] ",\n    "]\n  );\n\nendmodule"
close $wrapper

puts "$cell: [llength $pins] pins in [dict size $phy_buses] ports, [format %.3f $width] x $height um, wrapper with [dict size $other_buses] ports of its own"
