# Picture of a layout from its DEF, drawn by OpenROAD

source [file join [file dirname [info script]] platform.tcl]

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach file [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}] {
  read_lef $file
}
read_def $::env(INPUT)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
set resolution 0.05
if {[info exists ::env(PICTURE_UM_PER_PIXEL)]} {
  set resolution $::env(PICTURE_UM_PER_PIXEL)
}
save_image -resolution $resolution $::env(OUTPUT)
