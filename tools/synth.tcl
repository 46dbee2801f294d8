# Synthesis of one level with gatesyn; make passes the design in the environment

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
source [file join [file dirname [info script]] .. flow common platform.tcl]

set_thread_count $::env(THREADS)

# Libraries: slow corner, macros last since the first file sets the units
foreach file [corner_liberty SS] {
  read_liberty $file
}
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}
set_dont_use $dont_use_cells

read_lef $tech_lef
read_lef $cell_lefs
foreach file $::env(MACRO_LEFS) {
  read_lef $file
}
flow_source $platform_dir/setRC.tcl

# Registers pair by name with the RTL, so the equivalence check and the
# sign-off rtl check can follow them. This costs about 5% more cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set blackbox_options {}
foreach module $::env(BLACKBOXES) {
  lappend blackbox_options -blackbox $module
}
read_rtl -top $design {*}$blackbox_options $::env(RTL_FILES)
link_design

# Kit cells that the RTL instantiates (clock gates, clock muxes, the forwarded clock's
# matched delay) stay as written, also a clock gate that is always enabled.
set kit_cells [get_cells -quiet -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
if {[llength $kit_cells] > 0} {
  set_dont_touch $kit_cells
}
puts "kit cells kept as written: [llength $kit_cells]"

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

synthesize -stages $out_dir/synth_stages

report_results > $out_dir/reports/synth_results.rpt
report_cell_usage > $out_dir/reports/synth_cells.rpt
report_checks -path_count 10 > $out_dir/reports/synth_paths.rpt
write_register_record $out_dir/reports/synth_registers.tsv
write_netlist $out_dir/synth.v
