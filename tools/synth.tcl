# Synthesis of ufr with gatesyn

# Take the results folder, queue depth, thread count and sources
lassign $argv out_dir entries threads
set sources [lrange $argv 3 end]
file mkdir $out_dir
puts "synth: DESC_ENTRIES $entries, $threads threads, [llength $sources] sources, results in $out_dir"

set_thread_count $threads

# Read the slow corner with LVT first, since the first library sets the
# units, then RVT, then the memories last
set lib_dir $env(ASAP7_LIB_DIR)
foreach vt {LVT RVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach memory {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  read_liberty $lib_dir/$memory.lib
}

# Bar the cells that the platform leaves out to ease congestion
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Bar scan flops, which the layout swaps in, and every flop without a scan
# twin, so that each register can later become an SDFH or SDFL
set_dont_use {SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Keep registers by name and polarity for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top ufr -parameter DESC_ENTRIES=$entries {*}$sources

# Keep every instantiated clock gate, also one whose enable is constant
set clock_gates [get_cells -filter "ref_name == ICGx1_ASAP7_75t_L" *]
set_dont_touch $clock_gates
puts "synth: [llength $clock_gates] clock gates kept"

# Read the functional constraints, or those of another grade that SYN_SDC names
set sdc_file constraints/ufr_func.sdc
if {[info exists env(SYN_SDC)]} {
  set sdc_file $env(SYN_SDC)
}
puts "synth: constraints $sdc_file"
read_sdc -read_dir /opt/signoff $sdc_file

# Give every clock a latency of zero, so that port budgets count from the
# edge at the registers as at sign-off, where they refer to the mean clock
# arrival. Without it, outputs lose and inputs gain the estimated tree.
set_clock_latency 0 [all_clocks]

# Synthesize, keeping the inner stages for the equivalence check
synthesize -stages $out_dir/stages

# Write the netlist and the reference
write_netlist $out_dir/ufr.v
write_reference -findings $out_dir/ref.findings $out_dir/ref.v
write_register_record $out_dir/registers.tsv

# Write the reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
report_results
