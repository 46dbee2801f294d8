# Constraints of one mode as the routed level reads them, written out whole

source [file join [file dirname [info script]] stage.tcl]

read_db $::env(INPUT)
read_corner_liberty SS
read_spef [file rootname $::env(INPUT)].spef

# The budgets that count from the clock's mean arrival at the port registers take the
# register nearest that mean at SS as their reference pin, so the written file needs
# none of the procedures that the constraints source.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(OUTPUT)
