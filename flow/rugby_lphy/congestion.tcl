# Load of the top's global route over the crossing band, for the stage named in
# congestion_stage, whose global route wrote STAGE_congestion_markers.rpt

# Nets across the crossing band
# At each channel between partitions, count for every layer the nets whose route guides
# cross the vertical cut inside the crossing band, against the tracks that the band has
# there after straps and the routing adjustment.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partition_boxes [$inst getBBox]
  }
}
set partition_boxes [lsort -integer -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partition_boxes]
lassign [band_edges [um [[lindex $partition_boxes 0] yMax]]] deskew_y crossing_y link_y
set crossing_low [ord::microns_to_dbu $crossing_y]
set crossing_high [ord::microns_to_dbu $link_y]

set gcell_x [[$block getGCellGrid] getGridX]
set cuts {}
for {set i 1} {$i < [llength $partition_boxes]} {incr i} {
  set middle [expr {([[lindex $partition_boxes [expr {$i - 1}]] xMax] + [[lindex $partition_boxes $i] xMin]) / 2}]
  set nearest [lindex $gcell_x 0]
  foreach x $gcell_x {
    if {abs($x - $middle) < abs($nearest - $middle)} {
      set nearest $x
    }
  }
  lappend cuts $nearest
}

set tech [ord::get_db_tech]
set horizontal_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getRoutingLevel] >= [[$tech findLayer $min_routing_layer] getRoutingLevel] && [$layer getRoutingLevel] <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
    lappend horizontal_layers [$layer getName]
  }
}

set demand [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box yMax] <= $crossing_low || [$box yMin] >= $crossing_high} {
      continue
    }
    set layer [[$guide getLayer] getName]
    foreach cut $cuts {
      if {[$box xMin] < $cut && [$box xMax] > $cut} {
        dict incr demand "$layer,$cut"
      }
    }
  }
}

set summary [open $reports/${congestion_stage}_crossing_congestion.rpt w]
puts $summary [format "crossing band %.2f to %.2f um, routing adjustment %.2f" [um $crossing_low] [um $crossing_high] $routing_adjustment]
puts $summary [format "%-6s %10s %8s %8s %8s %7s" layer cut_x_um tracks usable nets usage]
foreach layer $horizontal_layers {
  set tech_layer [$tech findLayer $layer]
  set tracks_y [[$block findTrackGrid $tech_layer] getGridY]
  foreach cut $cuts {
    set tracks 0
    foreach y $tracks_y {
      if {$y > $crossing_low && $y < $crossing_high} {
        incr tracks
      }
    }
    set blocked 0
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $tech_layer && [$box xMin] <= $cut && [$box xMax] >= $cut && [$box yMax] > $crossing_low && [$box yMin] < $crossing_high} {
            incr blocked [expr {int(ceil(double([$box dy] + 2 * [$tech_layer getSpacing]) / [$tech_layer getPitch]))}]
          }
        }
      }
    }
    set usable [expr {int(($tracks - $blocked) * (1 - $routing_adjustment))}]
    set nets [expr {[dict exists $demand "$layer,$cut"] ? [dict get $demand "$layer,$cut"] : 0}]
    puts $summary [format "%-6s %10.2f %8d %8d %8d %6.1f%%" $layer [um $cut] $tracks $usable $nets [expr {100.0 * $nets / max($usable, 1)}]]
  }
}

set markers 0
set excess 0
if {[file exists $reports/${congestion_stage}_congestion_markers.rpt]} {
  set file [open $reports/${congestion_stage}_congestion_markers.rpt]
  foreach line [split [read $file] "\n"] {
    regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage
    if {[regexp {\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      if {$y1 > [um $crossing_low] && $y0 < [um $crossing_high]} {
        incr markers
        incr excess [expr {$usage - $capacity}]
      }
    }
  }
  close $file
}
puts $summary "gcell edges over capacity in the crossing band: $markers, by $excess tracks"
close $summary
