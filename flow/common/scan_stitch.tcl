# Scan chain stitching by location, after a first global placement

set block [ord::get_db_block]

proc port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Takes away a driver that nothing reads any more, and what fed only it
proc remove_unread_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq {}} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_unread_driver $input
  }
}

proc is_synchronizer_first_stage {inst} {
  foreach pattern $::synchronizer_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Chain members by clock
# The functional constraints must be loaded: the clock that reaches a flop decides its
# chain. Chain k holds the flops of the k-th clock of scan_chain_clocks.
set chained {}
set chains {}
foreach clock $scan_chain_clocks {
  set members {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $chained $inst]} {
      error "[$inst getName] is reached by [dict get $chained $inst] and $clock"
    }
    dict set chained $inst $clock
    lappend members $inst
  }
  if {[llength $members] == 0} {
    error "no scan flop on $clock"
  }
  lappend chains $members
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained $inst]} {
    error "scan flop [$inst getName] is on none of the chain clocks"
  }
}

# Order by location
# Bands of scan_band_height, north to south, each run alternately east and west
set band [expr {round($scan_band_height * [$block getDbUnitsPerMicron])}]
if {![info exists scan_tail_exclusions]} {
  set scan_tail_exclusions {}
}
set chain_index 0
foreach members $chains {
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set row_band [expr {-($y / $band)}]
    set along [expr {($row_band % 2 == 0) ? $x : -$x}]
    lappend keyed [list $row_band $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }

  # A chain must not end on a synchronizer's first stage, nor on a flop that the stage
  # names in scan_tail_exclusions, whose output must not carry the wire to the scan
  # output. The last flop that is neither goes to the end.
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    set inst [lindex $order $last]
    if {![is_synchronizer_first_stage $inst] && $inst ni $scan_tail_exclusions} {
      break
    }
  }
  if {$last < 0} {
    error "chain $chain_index holds no flop that may end it"
  }
  set tail [lindex $order $last]
  set order [linsert [lreplace $order $last $last] end $tail]

  # Links
  set previous [port_net "scan_in\[$chain_index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  # The RTL ties the scan outputs low, and those ties go.
  set out_term [$block findBTerm "scan_out\[$chain_index\]"]
  set tie_net [$out_term getNet]
  if {$tie_net ne "NULL"} {
    $out_term disconnect
    remove_unread_driver $tie_net
  }
  $out_term connect $previous

  puts "scan chain $chain_index: [llength $order] flops on [lindex $scan_chain_clocks $chain_index]"
  incr chain_index
}
