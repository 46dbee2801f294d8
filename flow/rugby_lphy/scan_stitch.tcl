# Scan chains of the top's own flops, stitched by location after a first placement

set block [ord::get_db_block]

proc port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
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

proc is_synchronizer_first_stage {inst} {
  foreach pattern $::synchronizer_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Chains of the top
# The scan ports that reach no partition carry the top's own chains.
set top_chains {}
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} {
    continue
  }
  set net [$term getNet]
  set to_partition 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
        set to_partition 1
      }
    }
  }
  if {!$to_partition} {
    lappend top_chains $index
  }
}
set top_chains [lsort -integer $top_chains]

# Members, west to east
set core_flops {}
foreach cell [all_registers -clock core_clk -cells -edge_triggered] {
  dict set core_flops [sta::sta_to_db_inst $cell] 1
}
set members {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $core_flops $inst]} {
    error "scan flop [$inst getName] is not on core_clk"
  }
  lassign [$inst getLocation] x y
  lappend members [list $x $y $inst]
}
set members [lsort -integer -index 0 $members]
set per_chain [expr {int(ceil(double([llength $members]) / [llength $top_chains]))}]

# Links
# The flops are split west to east into groups of equal count, the first chain taking
# the western group. Each group runs in an even number of columns, down the first and
# up the next, so that both ends of the chain lie at the north edge beside its ports.
# The RTL ties these scan outputs low; those ties go.
set first 0
foreach chain $top_chains {
  set group [lrange $members $first [expr {$first + $per_chain - 1}]]
  incr first $per_chain

  set west [lindex $group 0 0]
  set width [expr {max([lindex $group end 0] - $west, 1)}]
  set keyed {}
  foreach entry $group {
    lassign $entry x y inst
    set column [expr {min(int(double($x - $west) / $width * $scan_columns), $scan_columns - 1)}]
    set along [expr {($column % 2 == 0) ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }

  # The last flop that is no synchronizer's first stage ends the chain.
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![is_synchronizer_first_stage [lindex $order $last]]} {
      break
    }
  }
  set tail [lindex $order $last]
  set order [linsert [lreplace $order $last $last] end $tail]

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_term getNet]
  if {$tie_net ne "NULL"} {
    $out_term disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $out_term connect $previous
  puts "scan chain $chain: [llength $order] flops"
}
