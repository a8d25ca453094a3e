# Timing views of one corner

source [file join [file dirname [info script]] common.tcl]

# Pick the corner's views, the memories' only view at every corner
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set stem [dict get {slow SS typical TT fast FF} $corner]
foreach lib $slow_libs {
  if {![string match *fakeram* $lib]} {
    set lib [string map [list _SS_ _${stem}_] $lib]
  }
  read_liberty $lib
}
read_db $results_dir/final.odb

# Settings of the tool that writes the views, where its make rule names them
if {[info exists ::env(VIEW_SETUP)] && $::env(VIEW_SETUP) ne ""} {
  source $::env(VIEW_SETUP)
}
set views_dir $results_dir/views
file mkdir $views_dir

# Extract, and time from the extracted file
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {$mode eq "func"} {
  write_spef $views_dir/ufr_$corner.spef
  read_spef $views_dir/ufr_$corner.spef
  puts "wrote $views_dir/ufr_$corner.spef"
}

# Read the mode's constraints with the trees built
set ::clock_tree_built 1
set sdc_stem ufr
if {[info exists ::env(SDC_STEM)]} {
  set sdc_stem $::env(SDC_STEM)
}
set sdc_file $repo_dir/constraints/${sdc_stem}_$mode.sdc

# Write the shift mode's constraints as the timer resolved them
if {$mode eq "shift"} {
  read_sdc $sdc_file
  write_sdc $views_dir/ufr_shift.sdc
  puts "wrote $views_dir/ufr_shift.sdc"
  exit 0
}

# Write the timing model from the constraints without input drivers
# The driving cells name slow-corner cells and the model would count the
# clock port's driver into every arc, so the level above gives its own.
set in [open $sdc_file]
set text [read $in]
close $in
regsub -all -line {^set_driving_cell .*$} $text {} text
set undriven $results_dir/ufr_func_undriven_$corner.sdc
set out [open $undriven w]
puts $out $text
close $out
read_sdc $undriven
write_timing_model -library_name ufr_$corner -cell_name ufr $views_dir/ufr_$corner.lib
puts "wrote $views_dir/ufr_$corner.lib"

# Write the functional constraints as the timer resolved them, drivers included
if {$corner eq "slow"} {
  read_sdc $sdc_file
  write_sdc $views_dir/ufr_func.sdc
  puts "wrote $views_dir/ufr_func.sdc"
}
