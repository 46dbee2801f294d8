# lphy_lane_pair fill, netlist, extraction and sign-off timing at SS and FF

set here [file dirname [info script]]
source $here/../common/stage.tcl
source $here/settings.tcl
source $here/timing.tcl

read_db $::env(INPUT)
read_scenes $closing_modes $closing_corners

# Fill
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# The extraction drops the router's patches, so the layout is written first.
save_stage

# Netlist for sign-off and simulation, without taps and fill
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells [file rootname $::env(OUTPUT)].v

# Parasitics
set spef_file [file rootname $::env(OUTPUT)].spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file

# Timing on the extracted wires
# The port budgets are read on these wires, as sign-off reads them. A load set after
# the parasitics is timed wrongly until they are read again.
read_spef $spef_file
set ::clock_tree_built 1
read_mode func
read_mode shift
set_mode func
read_spef $spef_file

report_slacks $reports/final_slack.rpt [scene_names]
foreach scene [scene_names] {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $reports/final_paths_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    >> $reports/final_paths_$scene.rpt
}
report_clock_figures $reports/final_clocks.rpt $closing_corners
report_cell_figures $reports/final_cells.rpt
