# One view of a routed partition: its abstract, or the timing model of one corner

source [file join [file dirname [info script]] stage.tcl]

set view $::env(VIEW)
read_db $::env(INPUT)

if {$view eq "LEF"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
} else {
  # Only this corner's libraries are loaded, since with several the fast model takes the
  # slow clock-to-output. make strips set_driving_cell from the constraints, because
  # the model would count the clock port's driver into every arc. ::timing_view is the
  # constraints' own switch for views. The delays are the routed ones, from the SPEF
  # that the final stage extracted beside the database.
  # CI writes views from the placed partition, which has no tree and no SPEF.
  set spef [file rootname $::env(INPUT)].spef
  set routed [file exists $spef]
  read_corner_liberty $view
  set ::timing_view 1
  set ::clock_tree_built $routed
  read_constraints $::env(SDC_FILE)
  if {[llength $unmatched_queries] > 0} {
    error "constraints that match nothing: $unmatched_queries"
  }
  if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${design}_$view -cell_name $design $::env(OUTPUT)

  # Early and late copies, for the top's hand-off
  if {[info exists ::env(VIEW_VARIATION)] && $::env(VIEW_VARIATION)} {
    source [file join [file dirname [info script]] view_variation.tcl]
  }
}
