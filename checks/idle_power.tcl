# Idle power against full load

source [file join [file dirname [info script]] common.tcl]

set def_file [setting LAYOUT_DEF [file join $repo_dir build pnr final.def]]
set corner [setting CORNER TT]
set activity_dir [file join $checks_dir activity]
set idle_activity [setting IDLE_ACTIVITY [file join $activity_dir idle.vcd.gz]]
set full_activity [setting FULL_ACTIVITY [file join $activity_dir sustained.vcd.gz]]
set scope [setting ACTIVITY_SCOPE ufr_activity_tb/bench/dut]

# Target of the specification, binding at the typical corner where sign-off
# measures power, and reported at the others
set ratio_limit 0.15
set binding_corner TT
set least_annotated 0.95
set period_tolerance 0.01

open_layout $def_file $corner

# Read one run's activity and return the power of the standard cells and of the memories, in mW
proc workload_power {label file} {
  puts "reading the $label activity $file"
  if {![file exists $file]} {
    error "no activity $file"
  }
  read_vcd -scope $::scope $file

  # Hold the dump to the pins it covers and to the clock period of the constraints
  with_output_to_variable text {report_activity_annotation}
  set annotated 0
  set missing 0
  regexp -line {^vcd\s+(\d+)} $text -> annotated
  regexp -line {^unannotated\s+(\d+)} $text -> missing
  set share [expr {$annotated + $missing > 0 ? double($annotated) / ($annotated + $missing) : 0}]
  result [expr {$share >= $::least_annotated}] "$label activity covers the pins" \
    [format "%.1f%% of %d, at least %.0f%%" [expr {100 * $share}] [expr {$annotated + $missing}] \
      [expr {100 * $::least_annotated}]]
  set density [lindex [get_property [get_ports clk_core_i] activity] 0]
  set period [get_property [get_clocks clk_core] period]
  set simulated [expr {$density > 0 ? 2e12 / $density : 0}]
  result [expr {abs($simulated - $period) <= $::period_tolerance * $period}] "$label run at the clk_core period" \
    [format "%.1f ps, constraints %.1f ps" $simulated $period]

  # Groups: total, sequential, combinational, clock, macro, pad, each internal, switching, leakage, total
  set groups [sta::design_power [sta::cmd_scene]]
  set total [expr {1e3 * [lindex $groups 3]}]
  set macros [expr {1e3 * [lindex $groups 19]}]
  set pads [expr {1e3 * [lindex $groups 23]}]
  set cells [expr {$total - $macros - $pads}]
  puts [format "%s power at %s: cells %.2f mW (sequential %.2f, combinational %.2f, clock %.2f), memories %.2f mW" \
    $label $::corner $cells [expr {1e3 * [lindex $groups 7]}] [expr {1e3 * [lindex $groups 11]}] \
    [expr {1e3 * [lindex $groups 15]}] $macros]
  return [list $cells $macros]
}

lassign [workload_power idle $idle_activity] idle_cells idle_macros

# Split the idle power of the cells into clock gates, other clock cells, registers and logic
set scene [sta::cmd_scene]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
}
set registers {}
set clocked 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $macros $name]} {
    continue
  }
  dict set registers $name 1
  if {[lindex [get_property $pin activity] 0] > 0} {
    incr clocked
  }
}
puts "idle at $corner: $clocked of [dict size $registers] registers clocked"
set shares [dict create "clock gates" 0.0 "clock buffers" 0.0 registers 0.0 logic 0.0]
set highest {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[dict exists $macros $name]} {
    continue
  }
  set power [expr {1e3 * [lindex [sta::instance_power $inst $scene] 3]}]
  if {[string match ICG* [get_property $inst ref_name]]} {
    set kind "clock gates"
  } elseif {[dict exists $registers $name]} {
    set kind registers
  } elseif {1 in [lmap pin [get_pins -of_objects $inst -filter "direction==output"] {sta::is_clock $pin}]} {
    set kind "clock buffers"
  } else {
    set kind logic
  }
  dict set shares $kind [expr {[dict get $shares $kind] + $power}]
  lappend highest [list $power $name]
}
dict for {kind power} $shares {
  puts [format "idle at %s: %-13s %8.3f mW" $corner $kind $power]
}
foreach item [lrange [lsort -real -decreasing -index 0 $highest] 0 4] {
  puts [format "idle at %s: highest %8.4f mW %s" $corner {*}$item]
}

lassign [workload_power full $full_activity] full_cells full_macros

set ratio [expr {$full_cells > 0 ? $idle_cells / $full_cells : 1.0}]
figure idle_cell_power_${corner}_mw [format %.3f $idle_cells]
figure full_cell_power_${corner}_mw [format %.3f $full_cells]
figure full_macro_power_${corner}_mw [format %.3f $full_macros]
figure idle_ratio_${corner}_pct [format %.1f [expr {100 * $ratio}]]
set detail [format "%.1f%% (%.2f of %.2f mW), at most %.0f%%" [expr {100 * $ratio}] $idle_cells $full_cells \
  [expr {100 * $ratio_limit}]]
if {$corner eq $binding_corner} {
  result [expr {$ratio <= $ratio_limit}] "idle cell power against full load at $corner" $detail
} else {
  puts "note  idle cell power against full load at $corner: $detail, reported only"
}

finish idle_power_$corner $def_file
