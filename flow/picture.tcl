# Layout picture

source [file join [file dirname [info script]] common.tcl]

if {[info exists ::env(PICTURE_DEF)]} {
  set def_file $::env(PICTURE_DEF)
} else {
  set def_file $results_dir/4_place.def
}
if {[info exists ::env(PICTURE_PNG)]} {
  set png_file $::env(PICTURE_PNG)
} else {
  set png_file [file rootname $def_file].png
}

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

# Draw cells, macros and the M4 and M5 wiring, leaving out fill and taps
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
save_image -resolution 0.25 [file normalize $png_file]
puts "wrote $png_file"
