# rugby_lphy power grid

set here [file dirname [info script]]
source $here/../common/stage.tcl
source $here/settings.tcl

read_db $::env(INPUT)

set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bands, from the placed partitions
set partition_bottom [um [[$block getDieArea] yMax]]
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set partition_bottom [expr {min($partition_bottom, [um [[$inst getBBox] yMin]])}]
    set partition_top [expr {max($partition_top, [um [[$inst getBBox] yMax]])}]
  }
}
set core_bottom [um [[$block getCoreArea] yMin]]
set core_top [um [[$block getCoreArea] yMax]]
lassign [band_edges $partition_top] deskew_y crossing_y link_y

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset

# M6 straps, band by band
# Each band gets its own set, centred in it: one pair in the buffer strip, which lifts
# the strip's M5 straps to M7, pairs at their pitch over the deskew SRAMs and over
# the crossing and one pair in the link-layer band.
set pair_height [expr {2 * $m6_width + $m6_spacing}]
foreach {bottom top pitch} [list \
    $core_bottom [expr {$partition_bottom - $macro_halo_y}] 0 \
    $deskew_y $crossing_y $m6_pitch \
    $crossing_y $link_y $m6_crossing_pitch \
    $link_y $core_top 0] {
  set height [expr {$top - $bottom}]
  if {$pitch == 0} {
    set pitch $height
  }
  set count [expr {int(floor($height / $pitch + 1e-6))}]
  set offset [expr {$bottom - $core_bottom + ($height - $count * $pitch) / 2 + ($pitch - $pair_height) / 2}]
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $pitch -offset $offset -number_of_straps $count
}

# M7 pairs, one over the middle of each SRAM and the rest at the same pitch
set partition_xs {}
set sram_x {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    lappend partition_xs [um [[$inst getBBox] xMin]]
  } elseif {$master eq $sram_master && $sram_x eq {}} {
    set sram_x [um [[$inst getBBox] xCenter]]
  }
}
set partition_xs [lsort -real $partition_xs]
set m7_pitch [expr {([lindex $partition_xs 1] - [lindex $partition_xs 0]) / $m7_pairs_per_partition}]
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set core_west [um [[$block getCoreArea] xMin]]
set m7_offset [expr {fmod($sram_x - $m7_pair / 2 - $core_west, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Deskew SRAMs
# Their supply pins run along M4. Straps on M5 across each SRAM join them, and short
# M6 straps over the SRAM alone carry them to the M7 pair above it, so the deskew band
# keeps its M6 tracks for the logic around.
define_pdn_grid -macro -cells $sram_master -name sram -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_stripe -grid sram -layer M6 -width $m6_width -spacing $m6_spacing -pitch $sram_m6_pitch -offset [expr {$sram_m6_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Partitions
# Their supply pins are straps on M6, the partition's top layer. The core grid's M7
# straps pass over them, and this grid only adds the vias.
define_pdn_grid -macro -cells $partition_master -name partition -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen -failed_via_report $reports/pdn_failed_vias.rpt

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
