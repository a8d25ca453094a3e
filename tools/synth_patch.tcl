# Synthesis of a functional patch with gatesyn

# Take the results folder, the top and the sources
lassign $argv out_dir top
set sources [lrange $argv 2 end]
file mkdir $out_dir
puts "synth: patch $top, [llength $sources] sources, results in $out_dir"

set_thread_count 1

# Read the slow corner with the libraries of the main synthesis, in its order
set lib_dir $env(ASAP7_LIB_DIR)
foreach vt {LVT RVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Bar the cells that the layout bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}

read_rtl -top $top {*}$sources
synthesize

write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells.txt
report_results
