# rugby_lphy fill, netlist and parasitics

set here [file dirname [info script]]
source $here/../common/stage.tcl
source $here/settings.tcl
source $here/timing.tcl

read_db $::env(INPUT)
set_cut_resistance
read_scenes
set ::clock_tree_built 1
read_flow_constraints

# Fill
# The widest decap cells go first, so that the sparse die takes a fraction of the
# spacer instances that the narrow fillers alone would need (6.7 million). Their M1
# shapes can come near the routed wires' pin vias, so the router checks the wiring
# after them and mends what they break.
filler_placement [concat $decap_cells $fill_cells]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $reports/final_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

save_stage
write_verilog -remove_cells [list $tap_cell {*}$decap_cells {*}$fill_cells] [file rootname $::env(OUTPUT)].v

# Parasitics
set spef [file rootname $::env(OUTPUT)].spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Reports
report_stage_timing final
report_stage_cells final
report_clock_tree final
report_design_area > $reports/final_area.rpt
