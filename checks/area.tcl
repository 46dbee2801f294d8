# Utilization and SLVT share of one level, and at the top the channels between partitions

source [file join [file dirname [info script]] common.tcl]

set title "area of $design"
read_db [need_file $title $build_dir/$design/$stage.odb]
apply_case

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [env_or PARTITION {}]

# Cells by kind
# Standard cells are the core cells that the netlist holds. Taps count toward
# utilization but not toward the SLVT share, and fill and decap (spacers) toward neither.
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch [$master getType] {
    CORE {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[regexp {_SL$} [$master getName]]} {
        incr slvt
      }
    }
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
    }
    BLOCK {
      if {[$master getName] eq $partition} {
        lappend partitions $inst
      }
    }
  }
}
if {$cells == 0} {
  give_up $title "no standard cell in $build_dir/$design/$stage.odb"
}

judge slvt_share [expr {100.0 * $slvt / $cells}] [limit slvt_share_pct 32] % max \
  "$slvt of $cells standard cells"

if {$partition eq {}} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  judge utilization [expr {100 * ($cell_area + $tap_area) / $core_area}] [limit utilization_pct 58] % max \
    [format "%.1f um2 of cells and %.1f um2 of taps in %.1f um2 of core" $cell_area $tap_area $core_area]
} else {
  # Channels between neighbours in the row of partitions, west to east
  if {[llength $partitions] < 2} {
    missing channels "[llength $partitions] instances of $partition"
  }
  set row [lsort -integer -index 0 [lmap inst $partitions {list [[$inst getBBox] xMin] $inst}]]
  set channel_limit [limit channel_um 10]
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [lindex $row [expr {$index - 1}] 1]
    set east [lindex $row $index 1]
    set gap [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
    judge channel/[$west getName] $gap $channel_limit um max "to [$east getName]"
  }
}

finish $title
