# Known fault: one receive capture flop's SE moved from the scan enable to its own D net

set name {u_pair_4/u_rx_lane_0.capture_data[34]$_DFF_P_}
set flop [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
if {[llength $flop] != 1} {
  error "no flop $name"
}
set enable [get_pins -of_objects $flop -filter "lib_pin_name == SE"]
set data_net [get_nets -of_objects [get_pins -of_objects $flop -filter "lib_pin_name == D"]]
disconnect_pin [get_nets -of_objects $enable] $enable
connect_pin $data_net $enable
puts "case: $name/SE on [get_full_name $data_net]"
