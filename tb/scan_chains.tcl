# Scan chains of a stitched netlist, traced from each scan_in[k] to the scan output it reaches

if {[llength $argv] ni {1 3}} {
  puts stderr "usage: tclsh scan_chains.tcl NETLIST ?PARTITION_MODULE PARTITION_CHAINS?"
  puts stderr "PARTITION_CHAINS is this script's output for the partition's own netlist."
  exit 2
}
lassign $argv netlist partition_module partition_chains

# One line per chain (length in scan flops, whether scan_out carries the input
# inverted, the partition chains passed), then FAIL lines for every chain that is
# broken, forks, loops or ends on another port and for every scan flop on no chain
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "SCAN TRACE FAIL: $text"
}

# Partition chains
set partition_length {}
set partition_inverted {}
if {$partition_module ne ""} {
  set channel [open $partition_chains]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) length (\d+) inverted ([01])} $line -> index length inverted]} {
      dict set partition_length $index $length
      dict set partition_inverted $index $inverted
    }
  }
  close $channel
  if {[dict size $partition_length] == 0} {
    puts "SCAN TRACE FAIL: no chains in $partition_chains"
    exit 1
  }
}

# Netlist
# Only what a chain can pass through is kept: buffers, inverters, the scan flops'
# SI and QN, the partitions' scan ports and plain assignments.
set channel [open $netlist]
set text [read $channel]
close $channel

set loads [dict create]
set driven [dict create]
set kind_of [dict create]
set scan_flops {}
set partitions {}
set scan_in_width 0
set scan_out_width 0

proc add_load {net inst pin} {
  dict lappend ::loads $net [list $inst $pin]
}

foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} {
    continue
  }
  set keyword [lindex [split $statement " \t\n("] 0]
  switch -- $keyword {
    module - endmodule - wire - inout {
      continue
    }
    input - output {
      if {[regexp {^(input|output)\s+\[(\d+):0\]\s+scan_(in|out)$} $statement -> - msb side]} {
        set scan_${side}_width [expr {$msb + 1}]
      }
      continue
    }
    assign {
      if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
        add_load $source "" $target
      }
      continue
    }
  }
  if {![regexp {^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> cell inst body]} {
    continue
  }

  set kind ""
  if {[regexp {^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$} $cell]} {
    set kind buffer
  } elseif {[regexp {^(INV|CKINV)\w*_ASAP7_75t_\w+$} $cell]} {
    set kind inverter
  } elseif {[regexp {^SDF[HL]\w*_ASAP7_75t_\w+$} $cell]} {
    set kind flop
    lappend scan_flops $inst
  } elseif {$cell eq $partition_module} {
    set kind partition
    lappend partitions $inst
  } else {
    continue
  }
  dict set kind_of $inst $kind

  foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
    # A bus pin lists its bits from the most significant down.
    if {[string index $net 0] eq "\{"} {
      set bits [lmap bit [split [string trim $net "{}"] ","] {string trim $bit}]
      set width [llength $bits]
      for {set index 0} {$index < $width} {incr index} {
        set bit_net [lindex $bits $index]
        set bit_pin "$pin\[[expr {$width - 1 - $index}]\]"
        if {$pin eq "scan_in"} {
          add_load $bit_net $inst $bit_pin
        } elseif {$pin eq "scan_out"} {
          dict set driven $inst $bit_pin $bit_net
        }
      }
      continue
    }
    switch -- $kind/$pin {
      buffer/A - inverter/A - flop/SI {
        add_load $net $inst $pin
      }
      buffer/Y - inverter/Y - flop/QN {
        dict set driven $inst $pin $net
      }
    }
  }
}

if {$scan_in_width == 0 || $scan_in_width != $scan_out_width} {
  puts "SCAN TRACE FAIL: scan ports of widths $scan_in_width and $scan_out_width"
  exit 1
}

# The chain's next scan element after a net: follows buffers and inverters and
# gives {kind name pin inverted} for every scan flop, partition chain or scan
# output that the net reaches
proc next_elements {net inverted} {
  set found {}
  set queue [list [list $net $inverted]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[regexp {^scan_out\[(\d+)\]$} $net]} {
      lappend found [list port $net "" $inverted]
    }
    if {![dict exists $::loads $net]} {
      continue
    }
    foreach load [dict get $::loads $net] {
      lassign $load inst pin
      if {$inst eq ""} {
        lappend queue [list $pin $inverted]
        continue
      }
      if {[regexp {^scan_in\[(\d+)\]$} $pin]} {
        lappend found [list partition $inst $pin $inverted]
        continue
      }
      switch -- [dict get $::kind_of $inst]/$pin {
        flop/SI {
          lappend found [list flop $inst SI $inverted]
        }
        buffer/A - inverter/A {
          if {![dict exists $::driven $inst Y]} {
            continue
          }
          set flip [expr {[dict get $::kind_of $inst] eq "inverter"}]
          lappend queue [list [dict get $::driven $inst Y] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  return $found
}

# Chains
set chained [dict create]
set used_partition_chains [dict create]
for {set chain 0} {$chain < $scan_in_width} {incr chain} {
  set net "scan_in\[$chain\]"
  set inverted 0
  set length 0
  set passed {}
  set outcome ""
  while {$outcome eq ""} {
    set elements [next_elements $net $inverted]
    if {[llength $elements] == 0} {
      fault "chain $chain is broken after $length flops at net $net"
      set outcome broken
      break
    }
    if {[llength $elements] > 1} {
      fault "chain $chain forks at net $net into [lmap element $elements {lrange $element 0 2}]"
      set outcome forked
      break
    }
    lassign [lindex $elements 0] kind name pin inverted
    switch -- $kind {
      port {
        set outcome $name
      }
      flop {
        if {[dict exists $chained $name]} {
          fault "chain $chain reaches flop $name of chain [dict get $chained $name] again"
          set outcome looped
          break
        }
        dict set chained $name $chain
        incr length
        set inverted [expr {!$inverted}]
        if {![dict exists $driven $name QN]} {
          fault "chain $chain ends at the open output of flop $name"
          set outcome broken
          break
        }
        set net [dict get $driven $name QN]
      }
      partition {
        regexp {\[(\d+)\]} $pin -> index
        if {![dict exists $partition_length $index]} {
          fault "chain $chain enters $name at $pin, which holds no partition chain"
          set outcome broken
          break
        }
        if {[dict exists $used_partition_chains $name $index]} {
          fault "chain $chain enters $name at $pin a second time"
          set outcome looped
          break
        }
        dict set used_partition_chains $name $index $chain
        incr length [dict get $partition_length $index]
        set inverted [expr {$inverted ^ [dict get $partition_inverted $index]}]
        lappend passed "$name/$pin"
        set out_pin "scan_out\[$index\]"
        if {![dict exists $driven $name $out_pin]} {
          fault "chain $chain leaves $name at an open $out_pin"
          set outcome broken
          break
        }
        set net [dict get $driven $name $out_pin]
      }
    }
  }
  if {[regexp {^scan_out} $outcome] && $outcome ne "scan_out\[$chain\]"} {
    fault "chain $chain from scan_in\[$chain\] ends on $outcome"
  }
  set line "chain $chain length $length inverted $inverted end $outcome"
  if {[llength $passed] > 0} {
    append line " through [join $passed { }]"
  }
  puts $line
}

# Every scan flop on a chain, and every partition chain used once
set unchained {}
foreach inst $scan_flops {
  if {![dict exists $chained $inst]} {
    lappend unchained $inst
  }
}
if {[llength $unchained] > 0} {
  fault "[llength $unchained] scan flops on no chain, first [lindex $unchained 0]"
}
foreach inst $partitions {
  foreach index [dict keys $partition_length] {
    if {![dict exists $used_partition_chains $inst $index]} {
      fault "partition chain $index of $inst is on no chain"
    }
  }
}

puts "scan flops [llength $scan_flops], on chains [dict size $chained], partitions [llength $partitions]"
if {[llength $faults] > 0} {
  puts "SCAN TRACE FAIL: [llength $faults] faults"
  exit 1
}
puts "SCAN TRACE PASS: $scan_in_width chains"
