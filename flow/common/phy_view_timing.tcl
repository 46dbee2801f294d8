# The top's own Liberty view with the PHY's view abutted, beside the routed netlist's run

source [file join [file dirname [info script]] stage.tcl]

set corner $::env(CORNER)
set phy_dir $::env(PHY_DIR)
set phy_model $::env(PHY_MODEL)
set wrapper ${design}_with_phy
set lanes {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}

# A lane's slack may differ from the netlist run by this much (ps) before it is flagged.
set tolerance 5.0

# Views
# The top is its own model of this corner, so neither its netlist nor its parasitics are
# read, and the partitions and the SRAM are already inside the model. Its early and late
# copies carry the variation already.
read_corner_liberty $corner
read_liberty -min $::env(TOP_VIEW_EARLY)
read_liberty -max $::env(TOP_VIEW_LATE)
read_liberty -min $phy_dir/${phy_model}_early.lib
read_liberty -max $phy_dir/${phy_model}_late.lib
read_verilog $phy_dir/$wrapper.v
link_design $wrapper

# Constraints
# The same clocks, margins, drivers and variation as the netlist run
set sdc $reports/${wrapper}_view_func.sdc
set file [open $sdc w]
puts $file "create_clock -name core_clk -period 1000 \[get_ports core_clk\]"
foreach lane $lanes {
  puts $file "create_clock -name rx_clk_$lane -period 999.7 \[get_pins u_phy/rx_clk_$lane\]"
  puts $file "create_generated_clock -name tx_fclk_$lane -source \[get_ports core_clk\] -divide_by 1 -invert \[get_pins u_phy/tx_fclk_$lane\]"
}
puts $file "set_clock_uncertainty -setup 30 \[all_clocks\]"
puts $file "set_clock_uncertainty -hold 10 \[all_clocks\]"
puts $file "set_case_analysis 0 \[get_ports scan_mode\]"
puts $file "set_case_analysis 0 \[get_ports scan_en\]"
puts $file "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs\]"
puts $file "set_load 10 \[all_outputs\]"
foreach kind {cell_delay net_delay} {
  puts $file "set_timing_derate -early -$kind 0.95"
  puts $file "set_timing_derate -late -$kind 1.05"
}
close $file
read_sdc $sdc

# The PHY's arcs are its guarantees at the pins, and the top's copies carry their own
# variation, so no derate is laid on either.
foreach model [list $phy_model $design] {
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells */$model]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells */$model]
}

set_propagated_clock [all_clocks]

# Worst slack of a set of paths, with its ends
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [expr {[get_property $path slack] * 1.0}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The netlist run's slacks by lane, direction and check
set netlist_report $::env(NETLIST_REPORT)
set netlist {}
set file [open $netlist_report]
while {[gets $file line] >= 0} {
  if {[regexp {^(\d+)\s+(receive|transmit)\s+(\S+)\s+\S+\s+(\S+)\s+\S+$} $line -> lane direction setup hold]} {
    dict set netlist $direction/$lane/setup $setup
    dict set netlist $direction/$lane/hold $hold
  }
}
close $file

proc difference {ours theirs} {
  if {![string is double -strict $ours] || ![string is double -strict $theirs]} {
    return none
  }
  return [format %+.1f [expr {$ours - $theirs}]]
}

# Each lane, both ways
set table [open $::env(OUTPUT) w]
puts $table "PHY interface of $design at $corner, func mode, slack in ps of the top's Liberty view beside its routed netlist"
puts $table "columns: setup and hold, each as the netlist run, the view and the view's change"
puts $table "views: $::env(TOP_VIEW_EARLY) and $::env(TOP_VIEW_LATE)"
puts $table "netlist run: $netlist_report"
puts $table [format "%-5s %-9s %9s %9s %7s %9s %9s %7s" lane direction setup view change hold view change]
set flagged [dict create]
set missing {}
set overall {}
foreach lane $lanes {
  set receive {}
  set transmit {}
  set pattern [string cat {^u_phy/phy_(rx|tx)_\w+_} $lane {(\[\d+\])?$}]
  foreach pin [get_pins u_phy/phy_*] {
    if {[regexp $pattern [get_full_name $pin] -> way]} {
      lappend [expr {$way eq "rx" ? "receive" : "transmit"}] $pin
    }
  }
  foreach direction {receive transmit} {
    set pins [set $direction]
    set selection [expr {$direction eq "receive" ? [list -through $pins] : [list -to $pins]}]
    set figures {}
    foreach side {max min} check {setup hold} {
      set theirs none
      if {[dict exists $netlist $direction/$lane/$check]} {
        set theirs [dict get $netlist $direction/$lane/$check]
      }
      set result [worst $side {*}$selection]
      if {$result eq {}} {
        lappend missing "$direction $check of lane $lane"
        lappend figures $theirs none none
        continue
      }
      lassign $result slack start end
      set change [difference $slack $theirs]
      lappend figures $theirs [format %.1f $slack] $change
      if {$change eq "none" || abs($change) > $tolerance} {
        dict set flagged $direction/$check $lane $change
      }
      set key $direction/$check
      if {![dict exists $overall $key] || $slack < [lindex [dict get $overall $key] 0]} {
        dict set overall $key [list $slack $lane $theirs $start $end]
      }
    }
    puts $table [format "%-5s %-9s %9s %9s %7s %9s %9s %7s" $lane $direction {*}$figures]
  }
}

# The worst of each, and the figures that moved
foreach key {receive/setup receive/hold transmit/setup transmit/hold} {
  lassign [split $key /] direction check
  if {![dict exists $overall $key]} {
    puts $table "worst $direction $check: none"
    continue
  }
  lassign [dict get $overall $key] slack lane theirs start end
  puts $table [format "worst %-8s %-5s %8.1f ps, netlist %s ps, lane %d, %s to %s" $direction $check $slack \
    $theirs $lane $start $end]
}

set moved 0
dict for {key lanes_moved} $flagged {
  lassign [split $key /] direction check
  set changes [dict values $lanes_moved]
  set known [lsearch -all -inline -not $changes none]
  incr moved [llength $changes]
  if {[llength $known] == 0} {
    puts $table [format "moved %-8s %-5s on %d lanes, no figure to compare" $direction $check [llength $changes]]
    continue
  }
  puts $table [format "moved %-8s %-5s on %d lanes, by %+.1f to %+.1f ps" $direction $check [llength $changes] \
    [tcl::mathfunc::min {*}$known] [tcl::mathfunc::max {*}$known]]
}

# Setup and hold that both lose about the same on a lane point at clock credit that the
# model cannot carry, such as common-path pessimism removal on the core_clk trunk.
foreach direction {receive transmit} {
  if {![dict exists $flagged $direction/setup] || ![dict exists $flagged $direction/hold]} {
    continue
  }
  set together 1
  dict for {lane setup} [dict get $flagged $direction/setup] {
    set hold none
    if {[dict exists $flagged $direction/hold $lane]} {
      set hold [dict get $flagged $direction/hold $lane]
    }
    if {![string is double -strict $setup] || ![string is double -strict $hold] || $setup >= 0 || $hold >= 0
        || abs($setup - $hold) > $tolerance} {
      set together 0
    }
  }
  if {$together && [dict size [dict get $flagged $direction/hold]] == [dict size [dict get $flagged $direction/setup]]} {
    puts $table "moved $direction setup and hold down together on every lane, the mark of clock credit lost in the model"
  }
}

if {[llength $missing] > 0} {
  puts $table "FAIL  no constrained path for [llength $missing] items, such as [lrange $missing 0 2]"
} else {
  set least [tcl::mathfunc::min {*}[lmap {key value} $overall {lindex $value 0}]]
  puts $table [format "%s  PHY interface at %s on the view: least slack %.1f ps, %d of 64 figures beyond %.0f ps of the netlist run" \
    [expr {$least >= 0 && $moved == 0 ? "PASS" : "FAIL"}] $corner $least $moved $tolerance]
}
close $table

report_checks -path_delay max -through [get_pins u_phy/phy_rx_*] -format full_clock_expanded -digits 1 \
  > $reports/phy_view_${corner}_receive_setup.rpt
report_checks -path_delay min -through [get_pins u_phy/phy_rx_*] -format full_clock_expanded -digits 1 \
  > $reports/phy_view_${corner}_receive_hold.rpt
report_checks -path_delay max -to [get_pins u_phy/phy_tx_*] -format full_clock_expanded -digits 1 \
  > $reports/phy_view_${corner}_transmit_setup.rpt
report_checks -path_delay min -to [get_pins u_phy/phy_tx_*] -format full_clock_expanded -digits 1 \
  > $reports/phy_view_${corner}_transmit_hold.rpt
