# Known fault for the receive capture check: a lane 2, which the partition does not have
lappend lanes 2
