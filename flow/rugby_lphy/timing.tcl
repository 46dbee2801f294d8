# Corners and timing reports of the stages after placement

# Scenes: every mode at every corner, each corner with its own libraries alone
proc read_scenes {} {
  foreach corner $::flow_corners {
    foreach file [concat [corner_liberty $corner] [env_list MACRO_LIBS_$corner]] {
      read_liberty $file
    }
  }
  foreach mode $::flow_modes {
    set_mode $mode
    foreach corner $::flow_corners {
      define_scene ${mode}_$corner -mode $mode -liberty [concat [corner_liberty $corner] [env_list MACRO_LIBS_$corner]]
    }
  }
  set_mode [lindex $::flow_modes 0]
}

# Constraints of both modes, from the functional ones and their shift twin
# scan_en stays free in functional mode, so that the shift paths into the scan inputs
# are timed there too. Sign-off holds scan_en constant in both modes, and in shift mode
# it changes on the 10 ns scan_clk, so its own paths get ten core_clk cycles for setup
# here, not one.
proc read_flow_constraints {} {
  foreach mode $::flow_modes {
    set_mode $mode
    set ::leave_scan_en_free [expr {$mode eq "func"}]
    read_constraints [regsub {_func\.sdc$} $::env(SDC_FILE) _$mode.sdc]
    if {$mode eq "func"} {
      set_multicycle_path -setup 10 -from [get_ports scan_en]
      set_multicycle_path -hold 9 -from [get_ports scan_en]
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::flow_modes 0]
}

# Worst slack, total negative slack and failing endpoints of one corner and side,
# overall and by the endpoint's clock
proc slack_summary {scene side} {
  set groups [dict create]
  set worst {}
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  set count 0
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set clock unclocked
    catch {set clock [get_name [get_property $path endpoint_clock]]}
    set slack [get_property $path slack]
    incr count
    set total [expr {$total + $slack}]
    dict update groups $clock entry {
      if {![info exists entry]} {
        set entry [list 0 0.0 0.0]
      }
      lassign $entry clock_count clock_worst clock_total
      set entry [list [incr clock_count] [expr {min($clock_worst, $slack)}] [expr {$clock_total + $slack}]]
    }
  }
  return [list $worst $total $count $groups]
}

# Setup and hold in both modes at both corners, written to STAGE_timing.rpt
proc report_stage_timing {stage} {
  set channel [open $::reports/${stage}_timing.rpt w]
  puts $channel [format "%-10s %-5s %10s %12s %9s" scene side wns_ps tns_ps failing]
  set by_clock {}
  foreach mode $::flow_modes {
    foreach corner $::flow_corners {
      foreach side {max min} {
        lassign [slack_summary ${mode}_$corner $side] worst total count groups
        puts $channel [format "%-10s %-5s %10.1f %12.1f %9d" ${mode}_$corner $side $worst $total $count]
        dict for {clock entry} $groups {
          lassign $entry clock_count clock_worst clock_total
          lappend by_clock [format "%-10s %-5s %-12s %9d %10.1f %12.1f" ${mode}_$corner $side $clock $clock_count $clock_worst $clock_total]
        }
      }
    }
  }
  if {[llength $by_clock] > 0} {
    puts $channel ""
    puts $channel [format "%-10s %-5s %-12s %9s %10s %12s" scene side clock endpoints wns_ps tns_ps]
    foreach line $by_clock {
      puts $channel $line
    }
  }
  close $channel
  foreach mode $::flow_modes {
    foreach corner $::flow_corners {
      foreach side {max min} {
        report_checks -path_delay $side -scenes ${mode}_$corner -group_path_count 5 -fields {slew cap fanout} \
          -digits 1 > $::reports/${stage}_paths_${side}_${mode}_$corner.rpt
      }
    }
  }
}

# Cells by kind and threshold voltage, without taps, fill and macros
proc report_stage_cells {stage} {
  set total 0
  set buffers 0
  set flavours [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr total
    set name [$master getName]
    if {[regexp {^(BUF|HB)} $name]} {
      incr buffers
    }
    regexp {_75t_([A-Z]+)$} $name -> flavour
    dict incr flavours $flavour
  }
  set channel [open $::reports/${stage}_cells.rpt w]
  puts $channel "cells $total, buffers $buffers"
  dict for {flavour count} $flavours {
    puts $channel [format "%-4s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
  close $channel
}

# Insertion inside the partition behind its core_clk pin, from the partition's view of
# one corner, for a rising edge of the given slew at the pin, as {early late}
proc partition_insertion {corner {slew 20.0}} {
  foreach file [env_list MACRO_LIBS_$corner] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first {pin("core_clk")} $text]
    if {$start < 0} {
      continue
    }
    set end [string first {pin(} $text [expr {$start + 4}]]
    set arcs [lrange [split [string map {"timing_type :" "\x01"} [string range $text $start $end]] "\x01"] 1 end]
    set insertion {}
    foreach kind {min max} {
      set value 0.0
      foreach arc $arcs {
        if {![string match " ${kind}_clock_tree_path;*" $arc] ||
            ![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $arc -> template values]} {
          continue
        }
        set values [split $values ,]
        set index [list 0.0]
        if {[regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
          set index [split $index ,]
        }
        set value [lindex $values 0]
        for {set i 1} {$i < [llength $index]} {incr i} {
          set low [lindex $index [expr {$i - 1}]]
          set high [lindex $index $i]
          if {$slew <= $high || $i == [llength $index] - 1} {
            set share [expr {double($slew - $low) / ($high - $low)}]
            set value [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
            break
          }
        }
      }
      lappend insertion $value
    }
    return $insertion
  }
  return {0.0 0.0}
}

# core_clk arrivals by kind of sink (late ones at the slow corner, early ones at the fast
# corner, both in functional mode), partitions with their own insertion added, and the
# top's part of each lane's rx_clk and tx_fclk
proc clock_arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp "\\($clock \[v^\]\\) r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}

proc arrivals {pins {inside 0} {clock core_clk}} {
  set late {}
  set early {}
  foreach pin $pins {
    set late_extra 0.0
    set early_extra 0.0
    if {$inside} {
      set late_extra [lindex [partition_insertion SS [get_property $pin slew_max_rise]] 1]
      set early_extra [lindex [partition_insertion FF [get_property $pin slew_min_rise]] 0]
    }
    lappend late [expr {[lindex [clock_arrival $pin $clock func_SS] 1] + $late_extra}]
    lappend early [expr {[lindex [clock_arrival $pin $clock func_FF] 0] + $early_extra}]
  }
  return [list $late $early]
}

# Mean late arrival at the partitions' flops less that at the top's registers, at the
# slow corner
proc level_offset {} {
  set block [ord::get_db_block]
  set registers {}
  set partitions {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock" *] {
    set master [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] getName]
    if {$master eq $::partition_master && [get_name [get_property $pin liberty_port]] eq "core_clk"} {
      lappend partitions $pin
    } elseif {$master ne $::sram_master && [lsearch -exact [get_name [get_property $pin clocks]] core_clk] >= 0} {
      lappend registers $pin
    }
  }
  set register_late [lindex [arrivals $registers] 0]
  set partition_late [lindex [arrivals $partitions 1] 0]
  return [expr {[::tcl::mathop::+ {*}$partition_late] / [llength $partition_late] -
    [::tcl::mathop::+ {*}$register_late] / [llength $register_late]}]
}

# Balance of the partitions' trunk against the register tree
# A partition's flops are clocked at its pin's arrival plus its own insertion, from its
# view. While the two levels are apart by more than the tolerance, the early one's root
# gets a buffer between it and the clock mux, or the late one's root loses one that an
# earlier balance put there. The trunk's cells are the ones named clock_trunk.
proc level_roots {level} {
  set block [ord::get_db_block]
  set mux [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
  set roots {}
  foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clock_trunk* [[$iterm getInst] getName]] == ($level eq "trunk")} {
      lappend roots $iterm
    }
  }
  return $roots
}

# One step toward balance when the partitions are late (1) or early (-1)
proc balance_step {direction} {
  if {$direction < 0} {
    lassign {trunk tree} early late
  } else {
    lassign {tree trunk} early late
  }
  set late_roots [level_roots $late]
  set delay [[lindex $late_roots 0] getInst]
  if {[llength $late_roots] == 1 && [string match clock_${late}_delay* [$delay getName]]} {
    remove_buffers [$delay getName]
    return
  }
  set pins {}
  foreach iterm [level_roots $early] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  insert_buffer -buffer_cell $::balance_buffer -load_pins $pins \
    -buffer_name clock_${early}_delay -net_name clock_${early}_delay
}

proc report_clock_tree {stage} {
  set block [ord::get_db_block]
  set registers {}
  set srams {}
  set partitions {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock" *] {
    set master [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] getName]
    if {$master eq $::partition_master} {
      if {[get_name [get_property $pin liberty_port]] eq "core_clk"} {
        lappend partitions $pin
      }
    } elseif {$master eq $::sram_master} {
      lappend srams $pin
    } elseif {[lsearch -exact [get_name [get_property $pin clocks]] core_clk] >= 0} {
      lappend registers $pin
    }
  }

  set file $::reports/${stage}_clock.rpt
  set channel [open $file w]
  puts $channel [format "%-20s %6s %9s %9s %9s %10s %10s" "core_clk sinks" count late_min late_max late_mean early_min early_max]
  set levels {}
  foreach {kind pins inside} [list "top registers" $registers 0 "partition pins" $partitions 0 \
      "partition registers" $partitions 1 "SRAM clock pins" $srams 0] {
    if {[llength $pins] == 0} {
      continue
    }
    lassign [arrivals $pins $inside] late early
    puts $channel [format "%-20s %6d %9.1f %9.1f %9.1f %10.1f %10.1f" $kind [llength $pins] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
      [expr {[::tcl::mathop::+ {*}$late] / [llength $late]}] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    if {$kind in {"top registers" "partition registers"}} {
      lappend levels {*}$late
    }
  }
  puts $channel [format "core_clk insertion at SS %.1f ps, late arrivals across both levels within %.1f ps" \
    [tcl::mathfunc::max {*}$levels] [expr {[tcl::mathfunc::max {*}$levels] - [tcl::mathfunc::min {*}$levels]}]]
  puts $channel ""
  puts $channel [format "%-10s %12s %12s %12s %12s" lane rx_clk_late rx_clk_early tx_fclk_late tx_fclk_early]
  for {set lane 0} {$lane < 16} {incr lane} {
    set rx_pin [get_pins -of_objects [get_nets -of_objects [get_ports rx_clk_$lane]] -filter "direction == input"]
    set rx_net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $rx_pin] -filter "direction == output"]]
    set rx_end [get_pins -of_objects $rx_net -filter "direction == input"]
    set tx_port [get_ports tx_fclk_$lane]
    set tx_buffer [get_pins -of_objects [get_nets -of_objects $tx_port] -filter "direction == output"]
    set tx_start [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $tx_buffer] -filter "direction == input"]] -filter "direction == output"]
    set rx_late [lindex [clock_arrival $rx_end rx_clk_$lane func_SS] 1]
    set rx_early [lindex [clock_arrival $rx_end rx_clk_$lane func_FF] 0]
    set tx_late [expr {[lindex [clock_arrival $tx_port tx_fclk_$lane func_SS] 1] - [lindex [clock_arrival $tx_start core_clk func_SS] 1]}]
    set tx_early [expr {[lindex [clock_arrival $tx_port tx_fclk_$lane func_FF] 0] - [lindex [clock_arrival $tx_start core_clk func_FF] 0]}]
    puts $channel [format "%-10s %12.1f %12.1f %12.1f %12.1f" $lane $rx_late $rx_early $tx_late $tx_early]
  }
  puts $channel "rx_clk: arrival at the partition pin from the port; tx_fclk: from the partition pin to the port"
  puts $channel ""
  close $channel

  foreach corner $::flow_corners {
    report_clock_latency -clock core_clk -scenes func_$corner -include_internal_latency -digits 1 >> $file
    report_clock_skew -clock core_clk -scenes func_$corner -include_internal_latency -digits 1 >> $file
    report_clock_skew -hold -clock core_clk -scenes func_$corner -include_internal_latency -digits 1 >> $file
  }
}

# Cut resistance for the extraction
# The technology LEF gives the cuts no resistance, so the extraction took every via as a
# short and read the long crossing wires and the trunk a few percent faster than
# sign-off does (a crossing path 30 ps short at SS where the flow read +0.2 ps). The
# platform's RC settings give each cut's resistance, in kohm.
proc set_cut_resistance {} {
  set channel [open $::platform_dir/setRC.tcl]
  set text [read $channel]
  close $channel
  set tech [ord::get_db_tech]
  set cuts 0
  foreach {- name value} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    [$tech findLayer $name] setResistance [expr {$value * 1000.0}]
    incr cuts
  }
  if {$cuts == 0} {
    error "no cut resistance in $::platform_dir/setRC.tcl"
  }
}
