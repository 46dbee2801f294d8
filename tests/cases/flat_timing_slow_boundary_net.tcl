# Known fault for the flat timing check: 1500 ps on the wire from the top into u_pair_3's tx_valid_0 pin
set boundary [get_pins u_pair_3/tx_valid_0]
set driver [get_pins -of_objects [get_nets -of_objects $boundary] -filter "direction == output"]
set loads [get_pins -of_objects [get_nets [get_full_name $boundary]] -filter "direction == input"]
set_assigned_delay -net -from $driver -to $loads 1500
