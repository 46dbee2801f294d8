# Per-lane report (tclsh lane_table.tcl OUTPUT FIGURES... -- TX_WINDOW_LOGS... -- LATENCY_LOG)

set output [lindex $argv 0]
set rest [lrange $argv 1 end]
set first [lsearch -exact $rest --]
set second [lsearch -exact [lrange $rest [expr {$first + 1}] end] --]
set figure_files [lrange $rest 0 [expr {$first - 1}]]
set window_logs [lrange $rest [expr {$first + 1}] [expr {$first + $second}]]
set latency_log [lindex $rest [expr {$first + $second + 2}]]
set lanes {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}

# Figures by corner, lane and column
set corners {}
foreach path $figure_files {
  regexp {_([A-Z]+)\.txt$} $path -> corner
  lappend corners $corner
  set file [open $path]
  set columns [split [gets $file] "\t"]
  while {[gets $file line] >= 0} {
    set values [split $line "\t"]
    foreach column $columns value $values {
      set figure($corner,[lindex $values 0],$column) $value
    }
  }
  close $file
}

# Partition-edge window of each local lane, signed as the lane figures are
foreach path $window_logs {
  regexp {_([A-Z]+)\.log$} $path -> corner
  if {![file readable $path]} {
    continue
  }
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^pass|^FAIL} $line] &&
        [regexp {lane_(\d)/window\s.*\s(leads|trails) the edge by ([0-9.]+) ps} $line -> local sense lag]} {
      set window($corner,$local) [expr {$sense eq "leads" ? -$lag : $lag}]
    }
  }
  close $file
}

# Latency ranges over all lanes, by mode
set latency {}
if {[file readable $latency_log]} {
  set file [open $latency_log]
  while {[gets $file line] >= 0} {
    if {[regexp {^TX LATENCY (x16|x8 first half|x8 second half|x16 reversed|x8 reversed(?: first half| second half)?): (\d+) beats, cycles (\d+) to (\d+)} \
        $line -> mode beats low high]} {
      dict set latency $mode [expr {$low == $high ? $low : "$low to $high"}]
    }
  }
  close $file
}

proc value {corner lane column} {
  if {[info exists ::figure($corner,$lane,$column)] && $::figure($corner,$lane,$column) ne {}} {
    return $::figure($corner,$lane,$column)
  }
  return "none"
}

proc pair {lane column} {
  return [join [lmap corner $::corners {value $corner $lane $column}] " / "]
}

proc simple_table {file headers rows} {
  set widths [lmap header $headers {string length $header}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $file $rule
  puts $file [string trimright [join [lmap width $widths header $headers {format %-*s $width $header}] "  "]]
  puts $file $rule
  foreach row $rows {
    puts $file [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
  }
  puts $file "$rule\n"
}

set corner_names [join $corners " / "]
set file [open $output w]
puts $file "Per-lane figures\n================\n"
puts $file "Both routed levels are timed as one design with their extracted parasitics, in func mode."
puts $file "Each cell gives $corner_names, in ps, and the specification's limits hold at SS.\n"

puts $file "Receive\n-------\n"
puts $file "Insertion counts from the top's rx_clk pin, to the capture registers and to every register of the lane's clock."
puts $file "The spread is that of the capture registers' late arrivals (limit 80 ps), and insertion is held to 350 ps.\n"
set rows {}
foreach lane $lanes {
  lappend rows [list $lane [pair $lane rx_capture_spread] [pair $lane rx_capture_insertion] \
    [pair $lane rx_sink_insertion] [value [lindex $corners 0] $lane rx_capture_registers] \
    [value [lindex $corners 0] $lane rx_sinks]]
}
simple_table $file {Lane {Capture spread} {Capture insertion} {Insertion, every sink} {Capture registers} Sinks} $rows

puts $file "Transmit\n--------\n"
puts $file "The lag is the worst data pin of the lane against its forwarded clock's rising edge, late with late and early with early."
puts $file "A negative lag is data that leads the edge, and the limit is 40 ps either way at the partition edge."
puts $file "The partition-edge figure is the tx window check of the partition alone, whose two local lanes stand for every pair.\n"
set rows {}
foreach lane $lanes {
  set edge [lmap corner $corners {
    expr {[info exists window($corner,[expr {$lane % 2}])] ? [format %.1f $window($corner,[expr {$lane % 2}])] : "none"}
  }]
  lappend rows [list $lane [join $edge " / "] [pair $lane tx_pin_lag] [value [lindex $corners 0] $lane tx_pin]]
}
simple_table $file {Lane {Lag at the partition edge} {Lag at the top's pins} {Worst pin at the first corner}} $rows

puts $file "core_clk and latency\n--------------------\n"
puts $file "Insertion counts from the top's core_clk pin to the latest register of the lane's partition (limit 595 ps), and skew is the spread within that partition (limit 80 ps)."
puts $file "Latency is in core_clk cycles from the accepting ll_tx edge to the launching edge, over every lane of the mode (limit 8).\n"
set rows {}
foreach lane $lanes {
  set x16 [expr {[dict exists $latency x16] ? [dict get $latency x16] : "not run"}]
  set reversed [expr {[dict exists $latency "x16 reversed"] ? [dict get $latency "x16 reversed"] : "not run"}]
  if {$lane < 8} {
    set x8 [expr {[dict exists $latency "x8 first half"] ?
      "[dict get $latency {x8 first half}] and [dict get $latency {x8 second half}]" : "not run"}]
    set x8_reversed idle
  } else {
    set x8 idle
    set x8_reversed [expr {[dict exists $latency "x8 reversed first half"] ?
      "[dict get $latency {x8 reversed first half}] and [dict get $latency {x8 reversed second half}]" : "not run"}]
  }
  lappend rows [list $lane [pair $lane core_insertion] [pair $lane core_skew] $x16 $reversed $x8 $x8_reversed]
}
simple_table $file {Lane {core_clk insertion} {core_clk skew} x16 {x16 reversed} x8 {x8 reversed}} $rows
puts $file "In x8 the two figures are the first and second half of a beat, and lanes outside the active set are idle."
if {[dict size $latency] == 0} {
  puts $file "No transmit latency log was found at $latency_log."
}
close $file
