# The routed top with the PHY's view abutted, at one corner in func mode

source [file join [file dirname [info script]] stage.tcl]

set corner $::env(CORNER)
set phy_dir $::env(PHY_DIR)
set phy_model $::env(PHY_MODEL)
set wrapper ${design}_with_phy
set lanes {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}

# Views and netlists
# The PHY's early arcs serve hold and its late arcs setup.
read_corner_liberty $corner
read_liberty -min $phy_dir/${phy_model}_early.lib
read_liberty -max $phy_dir/${phy_model}_late.lib
read_verilog $::env(NETLIST)
read_verilog $phy_dir/$wrapper.v
link_design $wrapper

# Constraints
# Clocks, margins and test controls are those of the top's func constraints. rx_clk starts at
# the PHY's clock pin and tx_fclk ends at the PHY's, so the port budgets of the top become
# the PHY's arcs and checks. The wrapper's other inputs are driven as the top's are.
set sdc $reports/${wrapper}_func.sdc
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
puts $file "set_timing_derate -early -cell_delay 0.90 \[get_lib_cells */fakeregfile_64x64\]"
puts $file "set_timing_derate -late -cell_delay 1.10 \[get_lib_cells */fakeregfile_64x64\]"
close $file
read_sdc $sdc

# The PHY's arcs are its guarantees at the pins, so no variation is laid on them.
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */$phy_model]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */$phy_model]

set_propagated_clock [all_clocks]
read_spef -path u_lphy $::env(SPEF)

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

# Sign-off's worst slack on each lane's PHY ports, from its setup and hold reports (ns).
# The reports keep the first paths of each clock's group only, so a lane whose PHY paths
# are not among them gets the slack of the last path shown as a bound.
proc signoff_worst {report} {
  set found {}
  set bound {}
  if {![file readable $report]} {
    return [list $found $bound]
  }
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      continue
    }
    if {[regexp {^Endpoint: (\S+)} $line -> end]} {
      continue
    }
    if {[regexp {^Path Group: (\S+)} $line -> group]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack]} {
      set slack [expr {$slack * 1000.0}]
      set key {}
      if {[regexp {^phy_rx_\S*_(\d+)(\[\d+\])?$} $start -> lane]} {
        set key receive/$lane
      } elseif {[regexp {^phy_tx_\S*_(\d+)(\[\d+\])?$} $end -> lane]} {
        set key transmit/$lane
      }
      if {$key ne {} && (![dict exists $found $key] || $slack < [dict get $found $key])} {
        dict set found $key $slack
      }
      if {[regexp {^(rx_clk|tx_fclk)_(\d+)$} $group -> clock lane]} {
        dict set bound [expr {$clock eq "rx_clk" ? "receive" : "transmit"}]/$lane $slack
      }
    }
  }
  close $file
  return [list $found $bound]
}

set signoff_dir $::env(SIGNOFF_REPORTS)
foreach check {setup hold} {
  set signoff($check) [signoff_worst $signoff_dir/$check.rpt]
}

proc signoff_figure {check key} {
  lassign $::signoff($check) found bound
  if {[dict exists $found $key]} {
    return [format %.1f [dict get $found $key]]
  }
  if {[dict exists $bound $key]} {
    return [format ">%.1f" [dict get $bound $key]]
  }
  return "none"
}

# Each lane's PHY paths, both ways
set table [open $::env(OUTPUT) w]
puts $table "PHY interface of $design at $corner, func mode, slack in ps (ours beside sign-off's port budgets)"
puts $table "signoff reports: $signoff_dir"
puts $table [format "%-5s %-9s %9s %9s %9s %9s" lane direction setup signoff hold signoff]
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
      set result [worst $side {*}$selection]
      if {$result eq {}} {
        lappend missing "$direction $check of lane $lane"
        lappend figures none [signoff_figure $check $direction/$lane]
        continue
      }
      lassign $result slack start end
      lappend figures [format %.1f $slack] [signoff_figure $check $direction/$lane]
      set key $direction/$check
      if {![dict exists $overall $key] || $slack < [lindex [dict get $overall $key] 0]} {
        dict set overall $key [list $slack $lane $start $end]
      }
    }
    puts $table [format "%-5s %-9s %9s %9s %9s %9s" $lane $direction {*}$figures]
  }
}

# The worst of each, with sign-off's worst over all lanes
foreach key {receive/setup receive/hold transmit/setup transmit/hold} {
  lassign [split $key /] direction check
  lassign $signoff($check) found
  set theirs {}
  dict for {name slack} $found {
    if {[string match $direction/* $name] && ($theirs eq {} || $slack < $theirs)} {
      set theirs $slack
    }
  }
  if {![dict exists $overall $key]} {
    puts $table "worst $direction $check: none"
    continue
  }
  lassign [dict get $overall $key] slack lane start end
  puts $table [format "worst %-8s %-5s %8.1f ps, sign-off %s ps, lane %d, %s to %s" $direction $check $slack \
    [expr {$theirs eq {} ? "none" : [format %.1f $theirs]}] $lane $start $end]
}
if {[llength $missing] > 0} {
  puts $table "FAIL  no constrained path for [llength $missing] items, such as [lrange $missing 0 2]"
} else {
  set least [tcl::mathfunc::min {*}[lmap {key value} $overall {lindex $value 0}]]
  puts $table [format "%s  PHY interface at %s: least slack %.1f ps over 16 lanes" \
    [expr {$least >= 0 ? "PASS" : "FAIL"}] $corner $least]
}
close $table

report_checks -path_delay max -through [get_pins u_phy/phy_rx_*] -format full_clock_expanded -digits 1 \
  > $reports/phy_${corner}_receive_setup.rpt
report_checks -path_delay min -through [get_pins u_phy/phy_rx_*] -format full_clock_expanded -digits 1 \
  > $reports/phy_${corner}_receive_hold.rpt
report_checks -path_delay max -to [get_pins u_phy/phy_tx_*] -format full_clock_expanded -digits 1 \
  > $reports/phy_${corner}_transmit_setup.rpt
report_checks -path_delay min -to [get_pins u_phy/phy_tx_*] -format full_clock_expanded -digits 1 \
  > $reports/phy_${corner}_transmit_hold.rpt
