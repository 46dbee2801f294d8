# lphy_lane_pair floorplan: outline, rows, pins, taps and scan flops

set here [file dirname [info script]]
source $here/../common/stage.tcl
source $here/settings.tcl

read_physical_views
read_corner_liberty SS
read_verilog $::env(INPUT)
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Kit cells of the RTL stay as written
foreach inst [$block getInsts] {
  foreach pattern $kept_cells {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Cell area, with the growth of the scan swap that follows
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFF([HL])QNx([0-9])_(.*)$} [$master getName] -> edge size tail]} {
    set twin [$db findMaster SDF${edge}x${size}_$tail]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}

# Outline
# The width is fixed by the strip and the height by the frozen row count.
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, %.1f%% before the tree" \
  $cell_area $scan_growth $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $scan_growth) / $core_width / $core_height}]]

# Pins
foreach group $pin_groups {
  lassign $group edge x_start x_end clock ports
  set names [port_names $ports]
  if {$clock ne {}} {
    set names [linsert $names [expr {[llength $names] / 2}] $clock]
  }
  set y [expr {$edge eq "south" ? 0 : $die_height}]
  set step [expr {($x_end - $x_start) / [llength $names]}]
  set x [expr {$x_start + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no place"
  }
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Scan flops
source $here/../common/scan_swap.tcl

report_design_area > $reports/floorplan_area.rpt
save_stage
