# Known fault for the transmit window check: the port buffer of phy_tx_valid_1 takes 500 ps
set driver [get_pins -of_objects [get_nets -of_objects [get_ports phy_tx_valid_1]] -filter "direction == output"]
set buffer [get_cells -of_objects $driver]
set_assigned_delay -cell -from [get_pins -of_objects $buffer -filter "direction == input"] -to $driver 500
