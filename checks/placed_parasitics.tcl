# Estimated parasitics of a placed level, for the flat checks while no routed database exists

source [file join [file dirname [info script]] common.tcl]

read_db [need_file "placed parasitics" $build_dir/$design/place.odb]
read_corner_liberty SS
read_constraints $::env(SDC_FILE)
file mkdir $check_dir
estimate_parasitics -placement -spef_file $check_dir/${design}_place.spef
