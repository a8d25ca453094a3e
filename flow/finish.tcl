# Fill and final database

source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
open_corners 6_eco
set block [ord::get_db_block]

# Fill every gap in the rows, with fillers of each threshold voltage
# The placer keeps cells of unlike implants apart, so each gap takes the
# filler of its neighbours.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Write the final database, its DEF and the netlist without physical cells
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results_dir/final.v
puts "wrote $results_dir/final.odb, final.def and final.v"

# Write the abstract for the level above
file mkdir $results_dir/views
write_abstract_lef -bloat_occupied_layers $results_dir/views/ufr.lef
puts "wrote $results_dir/views/ufr.lef"
