# Known fault: one receive capture flop's SE tied low, so shift mode times its D pin

set name {u_pair_4/u_rx_lane_0.capture_data[34]$_DFF_P_}
set flop [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
if {[llength $flop] != 1} {
  error "no flop $name"
}
set enable [get_pins -of_objects $flop -filter "lib_pin_name == SE"]
set tie [make_instance u_pair_4/case_tie TIELOx1_ASAP7_75t_R]
set low [make_net u_pair_4/case_low]
connect_pin $low [get_pins u_pair_4/case_tie/L]
disconnect_pin [get_nets -of_objects $enable] $enable
connect_pin $low $enable
puts "case: $name/SE tied low"
