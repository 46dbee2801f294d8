# Early and late copies of the top's timing view, sourced by views.tcl after the model is written
#
# The model's delay arcs are nominal, and a timer that derates them as a whole counts the
# core_clk trunk twice on the PHY's transmit checks: once late in the data arc and once early
# in the tx_fclk_N arc, although both run through the same trunk cells. Here each delay table
# takes the variation itself (early 0.95, late 1.05, the sign-off OCV), except that on the
# transmit outputs of lane N the part that data and tx_fclk_N share stays nominal. That part
# is sized from the clock reconvergence pessimism that the timer credits on the lane's own
# transmit checks in this session. The setup and hold checks of the model already hold the
# variation, and transitions take none, so both stay as written.

set early_derate 0.95
set late_derate 1.05
set nominal_view $::env(OUTPUT)
set view_root [file rootname $nominal_view]

# Transmit outputs by lane
set transmit_ports [dict create]
foreach port [get_ports -filter "direction == output" *] {
  set name [get_full_name $port]
  if {[regexp {^(?:phy_tx_\w+|tx_fclk)_(\d+)(?:\[\d+\])?$} $name -> lane]} {
    dict lappend transmit_ports $lane $port
  }
}
if {[dict size $transmit_ports] == 0} {
  error "no transmit outputs to credit"
}

# Shared path of each lane
# report_checks gives the credit only in its report, so the line is read back from a file.
set shared [dict create]
set credit_report $reports/view_${view}_transmit_credit.rpt
set credit_table [open $reports/view_${view}_transmit_credit.txt w]
puts $credit_table "lane  setup_credit_ps  hold_credit_ps  shared_path_ps"
foreach lane [lsort -integer [dict keys $transmit_ports]] {
  set ports [dict get $transmit_ports $lane]
  set credits {}
  foreach side {max min} {
    report_checks -path_delay $side -to $ports -format full_clock_expanded -digits 3 > $credit_report
    set file [open $credit_report]
    set text [read $file]
    close $file
    if {![regexp -line {^\s*(-?[\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism$} $text -> credit]} {
      error "no reconvergence credit on the $side transmit paths of lane $lane"
    }
    lappend credits [expr {abs($credit)}]
  }
  set path [expr {[tcl::mathfunc::min {*}$credits] / ($late_derate - $early_derate)}]
  puts $credit_table [format "%-5s %15.3f %15.3f %15.1f" $lane {*}$credits $path]
  foreach port $ports {
    dict set shared [get_full_name $port] $path
  }
}
close $credit_table

# Scaled tables
proc scale_values {line factor shared} {
  set scaled {}
  set start 0
  while {[regexp -start $start -indices -- {-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?} $line range]} {
    lassign $range first last
    set value [string range $line $first $last]
    append scaled [string range $line $start [expr {$first - 1}]]
    append scaled [format %.3f [expr {$shared + $factor * ($value - $shared)}]]
    set start [expr {$last + 1}]
  }
  append scaled [string range $line $start end]
  return $scaled
}

set file [open $nominal_view]
set lines [split [read $file] \n]
close $file

foreach kind {early late} factor [list $early_derate $late_derate] {
  set output [open ${view_root}_$kind.lib w]
  set pin {}
  set related {}
  set in_delay 0
  foreach line $lines {
    if {[regexp {^\s*library\s*\(\s*(\S+)\s*\)\s*\{} $line -> library]} {
      puts $output "library (${library}_$kind) \{"
      puts $output "  /* $kind delays: the nominal arcs scaled by $factor, with the core_clk path that each transmit lane shares with its tx_fclk left nominal */"
      continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set related {}
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
      set in_delay 1
      set offset 0.0
      if {$related eq "core_clk" && [dict exists $shared $pin]} {
        set offset [dict get $shared $pin]
      }
    } elseif {$in_delay && [regexp {^\s*\}} $line]} {
      set in_delay 0
    } elseif {$in_delay && [regexp {^\s*(values\s*\(|")} $line]} {
      set line [scale_values $line $factor $offset]
    }
    puts $output $line
  }
  close $output
}
