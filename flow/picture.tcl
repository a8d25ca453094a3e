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

# Draw cells and macros, leaving out the layers
save_image -resolution 0.25 -display_option {Layers/* false} [file normalize $png_file]
puts "wrote $png_file"
