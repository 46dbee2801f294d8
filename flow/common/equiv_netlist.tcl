# Netlist of a placed level for the equivalence check
#
# The scan outputs go, as they do from the reference, since the RTL ties them low and
# the chains drive them here. Taps hold no logic and are left out.

source [file join [file dirname [info script]] stage.tcl]

read_db $::env(INPUT)

set block [ord::get_db_block]
foreach name [port_names scan_out] {
  set term [$block findBTerm $name]
  $term disconnect
  odb::dbBTerm_destroy $term
}

write_verilog -remove_cells [list $tap_cell] $::env(OUTPUT)
