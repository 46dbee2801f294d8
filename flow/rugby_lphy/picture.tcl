# Picture of a saved stage, for openroad with an offscreen display

source [file join [file dirname [info script]] .. common platform.tcl]

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach file $::env(MACRO_LEFS) {
  read_lef $file
}
read_def $::env(INPUT)

# Cells and macros over the grid's straps
# At 0.2 um a pixel a single cell still shows; the die comes out about 8,000 pixels wide.
# The README's copy is drawn coarser (PICTURE_UM_PER_PIXEL).
set hidden {Nets/Power Nets/Ground Tracks/* Instances/Physical/*}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set resolution 0.2
if {[info exists ::env(PICTURE_UM_PER_PIXEL)]} {
  set resolution $::env(PICTURE_UM_PER_PIXEL)
}
save_image -resolution $resolution {*}$options $::env(OUTPUT)
