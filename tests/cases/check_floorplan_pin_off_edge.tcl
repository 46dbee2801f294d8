# Known fault for the floorplan check: lane 0's rx_clk moved to the north edge
set block [ord::get_db_block]
set top_edge [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name rx_clk_0 -layer M5 -location [list 24.0 $top_edge] -force_to_die_boundary
