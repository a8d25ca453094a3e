# Routing

source [file join [file dirname [info script]] corners.tcl]

# Open the tree with port budgets counted from the clocks' mean arrival
set ::clock_tree_built 1
open_corners 5_cts
set block [ord::get_db_block]
set started [clock seconds]

# Route globally and stop on any overflow, which detailed routing cannot clear
global_route -congestion_report_file $results_dir/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute
report_trees

# Repair on the global routes, then route the changed nets again
repair_timing -setup -setup_margin 5
slvt_swap groute 5
repair_timing -hold -hold_margin 5
puts "input ports given a buffer again after the repairs: [buffer_input_ports]"
detailed_placement
check_placement -verbose
global_route -congestion_report_file $results_dir/6_congestion.rpt
estimate_parasitics -global_routing
report_stage groute_repaired
save_stage 6_1_groute

# Stop before detailed routing unless timing is nearly met
# Setup has come out 8 to 12 ps better on the routed wires than on the
# global routes, so a miss of about 2% of the core period may still close.
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {$setup_wns < -15 || $hold_wns < -5} {
  puts [format "error: timing on the global routes is too far off to route (setup %.1f ps, hold %.1f ps)" \
    $setup_wns $hold_wns]
  exit 1
}

# Check antennas on the global routes
# The kit has no diode cell, so any violation is left to the detailed
# router, which cures it with metal bridges.
puts "antenna violations on the global routes: [check_antennas]"

# Route in detail
detailed_route -output_drc $results_dir/6_route_drc.rpt -verbose 1

# Measure the control tree against the routed core tree, in a trial that
# is taken back, because extraction drops the router's patches
begin_trial
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set gap [expr {[mean_latency clk_core] - [mean_latency clk_ctrl]}]
set pads {}
set net [[$block findBTerm clk_ctrl_i] getNet]
while {$net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clk_ctrl_pad* [[$iterm getInst] getName]]} {
      lappend pads [[$iterm getInst] getName]
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
lassign [clock_arrivals [list [get_pins [lindex $pads 0]/A] [get_pins [lindex $pads end]/Y]] slow] first last
set stage [expr {($last - $first) / [llength $pads]}]
end_trial -undo
puts [format "control tree %.1f ps from the core tree on routed wires, %.1f ps a pad" [expr {-$gap}] $stage]

# Take pads out while the control tree lags by more than half a pad
# The core tree comes out faster on routed wires than its estimate, while
# the padding is almost all cell delay. The pads nearest the tree go first,
# since the one at the port stands as its input buffer.
set surplus [expr {min(round(-$gap / $stage), [llength $pads] - 1)}]
if {$surplus > 0} {
  global_route -start_incremental
  foreach pad [lrange $pads end-[expr {$surplus - 1}] end] {
    unset_dont_touch [get_cells $pad]
    remove_buffers [get_cells $pad]
  }
  global_route -end_incremental
  detailed_route -output_drc $results_dir/6_route_drc.rpt -verbose 1
  puts "control tree pads taken out: $surplus"
}
set drc_file [open $results_dir/6_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "router violations: $violations"
puts "antenna violations on the routed wires: [check_antennas]"

# Save before extraction, which drops the router's patches
save_stage 6_route

# Report on the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage route
report_trees
report_lanes
report_checks -path_delay max -scenes slow -group_path_count 3 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -format end -digits 1
report_wire_length -summary
puts "route: [expr {[clock seconds] - $started}] s"
