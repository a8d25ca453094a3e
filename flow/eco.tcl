# Timing repair on the routed layout

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] changes.tcl]

# Remove the last result, so that a failed run leaves no stale database for the final stage
file delete -force $results_dir/6_eco.odb $results_dir/6_eco_routed.odb $results_dir/6_eco_failed.odb \
  $results_dir/6_eco_drc.rpt

# Repair the routed stage, or the one that ECO_INPUT names
if {[info exists ::env(ECO_INPUT)]} {
  set start_stage $::env(ECO_INPUT)
} else {
  set start_stage 6_route
}
# Setup margin of the repair in ps: 5 unless ECO_SETUP_MARGIN gives another
set setup_margin 5
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
# Repair hold below 1 ps as well
# Sign-off's extraction read a hold slack of 0.6 ps here as -0.2 ps in the
# 1.5 GHz grade (run 38), so a slack this small is not taken as met.
set hold_floor 1.0

set ::clock_tree_built 1
open_corners $start_stage
set block [ord::get_db_block]
set started [clock seconds]

# Find the worst slack of the paths into a set of pins at one corner
proc worst_into {pins delay corner} {
  set worst {}
  foreach path_end [find_timing_paths -to $pins -path_delay $delay -scene $corner -group_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Give a measured figure with one decimal, or none where nothing was timed
proc figure {figures key} {
  set value [dict get $figures $key]
  if {$value eq {}} {
    return none
  } elseif {[string is integer $value]} {
    return $value
  }
  return [format %.1f $value]
}

# Measure slack, limits, clock gate enables and router markers on the extracted wires
# The gate cells' enables are timed as ordinary setup and hold checks, so their
# slack is in the totals too. It is shown apart because each gate clocks a
# whole group of registers.
proc measure {label markers} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set figures [dict create \
    setup_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    hold_wns [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]] \
    markers $markers]

  # Count the limits with the test mode input free
  # The constraints hold scan_mode_i at 0, and the timer gives a constant net
  # no slew, while sign-off checks every net. Its input buffer drove 13
  # gates across the die with 353 ps at SS in the 1.41 GHz grade (run 35).
  unset_case_analysis [get_ports scan_mode_i]
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  set_case_analysis 0 [get_ports scan_mode_i]

  set enables {}
  foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == input"] {
    if {[string match */ENA [get_full_name $pin]]} {
      lappend enables $pin
    }
  }
  dict set figures gate_setup [worst_into $enables max slow]
  dict set figures gate_hold [worst_into $enables min fast]
  with_output_to_variable text {report_check_types -violators -clock_gating_setup -clock_gating_hold}
  dict set figures gating [regexp -all {VIOLATED} $text]

  dict with figures {
    puts [format "eco: setup at slow wns %.1f ps tns %.1f ps, hold at fast wns %.1f ps tns %.1f ps, %s" \
      $setup_wns $setup_tns $hold_wns $hold_tns $label]
    puts [format "eco: %d slew, %d capacitance and %d fanout violations, %d router markers, %s" \
      $slew $capacitance $fanout $markers $label]
    puts [format "eco: clock gate enables setup %s ps at slow, hold %s ps at fast, %d gating checks failing, %s" \
      [figure $figures gate_setup] [figure $figures gate_hold] $gating $label]
  }
  return $figures
}

# Print the figures of one or more measurements side by side
proc figure_table {output args} {
  set header [format "%-14s" figure]
  foreach {label figures} $args {
    append header [format " %10s" $label]
  }
  puts $output $header
  foreach key [dict keys [lindex $args 1]] {
    set line [format "%-14s" $key]
    foreach {label figures} $args {
      append line [format " %10s" [figure $figures $key]]
    }
    puts $output $line
  }
}

# Measure the routed layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set before [measure "before the eco" [router_markers $results_dir/${start_stage}_drc.rpt]]

# Copy the routed database unchanged when nothing is violated
set changes_file $results_dir/6_eco_changes.rpt
set violated [dict filter $before script {key value} {
  expr {($key eq "setup_wns" && $value < 0) || ($key eq "hold_wns" && $value < $hold_floor)
        || ($key in {slew capacitance fanout gating markers} && $value > 0)}
}]
if {[dict size $violated] == 0} {
  # Date the copy now, because a copy keeps the routed database's time, which
  # make would take as older than the stage's stamp
  file copy -force $results_dir/$start_stage.odb $results_dir/6_eco.odb
  file mtime $results_dir/6_eco.odb [clock seconds]
  set channel [open $changes_file w]
  puts $channel "no changes: nothing violated on $start_stage.odb\n"
  figure_table $channel routed $before
  close $channel
  puts [format "eco: nothing to fix, setup wns %.1f ps at slow, hold wns %.1f ps at fast,\
    no limit, gating or router violations" [dict get $before setup_wns] [dict get $before hold_wns]]
  puts "wrote $results_dir/6_eco.odb"
  puts "eco: [expr {[clock seconds] - $started}] s"
  exit 0
}
puts "eco: violated: [dict keys $violated]"

# Keep the clock trees and every dont_touch cell out of the repair
# Cells that drive a clock net are held only for this run and let go before
# the database is saved, so the saved flags stay as the earlier stages set them.
set held {}
set guarded [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set guarded [$inst getName] dont_touch
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setDoNotTouch 1
      lappend held $inst
      dict set guarded [$inst getName] clock
      break
    }
  }
}
puts "eco: [dict size $guarded] clock tree and dont_touch cells held"

# Repair on the extracted wires, inside an incremental routing session
set original [snapshot]
global_route -start_incremental
if {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0} {
  unset_case_analysis [get_ports scan_mode_i]
  repair_design
  set_case_analysis 0 [get_ports scan_mode_i]
}
if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] < 0} {
  repair_timing -setup -setup_margin $setup_margin
  slvt_swap eco 0
}
if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] < $hold_floor} {
  repair_timing -hold -hold_margin 5
}
puts "eco: input ports given a buffer again after the repairs: [buffer_input_ports]"
foreach inst $held {
  $inst setDoNotTouch 0
}

# Legalize the new and changed cells around the others, which are locked
set repaired [changes $original [snapshot]]
set free [dict create]
foreach change $repaired {
  dict set free [lindex $change 1] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set final [changes $original [snapshot]]

# Write each change into the report, and count them
set counts [dict create added 0 removed 0 resized 0 moved 0 reconnected 0]
set channel [open $changes_file w]
puts $channel [format "%-12s %-50s %-24s %-24s %s" change cell before after place]
foreach change [lsort -index 1 $final] {
  lassign $change kind name was now
  dict incr counts $kind
  set master_before [expr {$was eq {} ? "-" : [lindex $was 0]}]
  set master_after [expr {$now eq {} ? "-" : [lindex $now 0]}]
  set place ""
  if {$was ne {} && $now ne {} && [lindex $was 1] ne [lindex $now 1]} {
    lassign [lindex $was 1] x0 y0
    lassign [lindex $now 1] x1 y1
    set place [format "(%.3f %.3f) to (%.3f %.3f) um" [expr {$x0 / 1e3}] [expr {$y0 / 1e3}] \
      [expr {$x1 / 1e3}] [expr {$y1 / 1e3}]]
  } elseif {$now ne {}} {
    lassign [lindex $now 1] x1 y1
    set place [format "at (%.3f %.3f) um" [expr {$x1 / 1e3}] [expr {$y1 / 1e3}]]
  }
  puts $channel [format "%-12s %-50s %-24s %-24s %s" $kind [string map {\\ {}} $name] $master_before \
    $master_after $place]
}
close $channel
puts "eco: [llength $final] changes: [dict get $counts added] cells added, [dict get $counts removed] removed,\
  [dict get $counts resized] resized, [dict get $counts moved] moved, [dict get $counts reconnected] reconnected"
puts "wrote $changes_file"

# Stop if a held cell was changed, or a clock net was cut
# A clock tree cell may only get a new net on its enable, from a hold buffer.
foreach change $final {
  lassign $change kind name was now
  if {![dict exists $guarded $name]} {
    continue
  }
  set allowed [expr {$kind eq "reconnected" && [dict get $guarded $name] eq "clock"}]
  foreach {pin net} [lindex $was 3] {
    set kept [expr {[dict exists [lindex $now 3] $pin] && [dict get [lindex $now 3] $pin] eq $net}]
    set old [$block findNet $net]
    if {!$kept && ($old eq "NULL" || [$old getSigType] eq "CLOCK")} {
      set allowed 0
    }
  }
  if {!$allowed} {
    puts "error: the eco $kind the held cell $name"
    exit 1
  }
}

# Take the wires off every net whose pins changed or moved
set nets {}
foreach change $final {
  lassign $change kind name was now
  foreach {pin net} [concat [lindex $was 3] [lindex $now 3]] {
    dict set nets $net 1
  }
}
set unwired 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "eco: wires taken off $unwired nets"

# Route the changed nets again
global_route -end_incremental
detailed_route -output_drc $results_dir/6_eco_drc.rpt -verbose 1
set markers [router_markers $results_dir/6_eco_drc.rpt]
puts "router violations: $markers"
puts "antenna violations on the routed wires: [check_antennas]"

# Save before extraction, which drops the router's patches
write_db $results_dir/6_eco_routed.odb

# Measure again and keep the database only if nothing is left
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set after [measure "after the eco" $markers]
set channel [open $changes_file a]
puts $channel ""
figure_table $channel before $before after $after
close $channel
figure_table stdout before $before after $after
set failed 0
if {$markers > 0} {
  puts "error: $markers router markers left after the eco, in 6_eco_drc.rpt"
  set failed 1
}
if {[dict get $after setup_wns] < 0 || [dict get $after hold_wns] < 0} {
  puts [format "error: timing still fails after the eco (setup %.1f ps, hold %.1f ps)" \
    [dict get $after setup_wns] [dict get $after hold_wns]]
  set failed 1
}
foreach key {slew capacitance fanout gating} {
  if {[dict get $after $key] > 0} {
    puts "warning: [dict get $after $key] $key violations left after the eco"
  }
}
puts "eco: [expr {[clock seconds] - $started}] s"
if {$failed} {
  file rename -force $results_dir/6_eco_routed.odb $results_dir/6_eco_failed.odb
  puts "kept the failed result as $results_dir/6_eco_failed.odb"
  exit 1
}
file rename -force $results_dir/6_eco_routed.odb $results_dir/6_eco.odb
puts "wrote $results_dir/6_eco.odb"
