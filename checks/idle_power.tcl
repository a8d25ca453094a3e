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

# Mark each clock tree cell as above or below the first clock gate on its path
set clock_side {}
foreach port {clk_core_i clk_ctrl_i lane0_clk_i lane1_clk_i} {
  set queue [list [list [[ord::get_db_block] findNet $port] above $port]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net side domain
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      if {[dict exists $clock_side $name]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} {
          continue
        }
        dict set clock_side $name [list gate $domain]
        set next below
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        dict set clock_side $name [list $side $domain]
        set next $side
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $next $domain]
        }
      }
    }
  }
}

# Name a register's unit by its first two module instances, indices left out
proc register_unit {name} {
  set parts {}
  foreach part [lrange [split [regsub -all {\[\d+\]} $name {}] .] 0 end-1] {
    if {![regexp {^[ug]_} $part] || [llength $parts] == 2} {
      break
    }
    lappend parts $part
  }
  return [expr {[llength $parts] > 0 ? [join $parts .] : "top"}]
}

# Split the idle power of the cells by kind and the clocked registers by unit
set scene [sta::cmd_scene]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
}
set registers {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $macros $name]} {
    continue
  }
  dict set registers $name [expr {[lindex [get_property $pin activity] 0] > 0}]
}
set clocked [llength [lsearch -all [dict values $registers] 1]]
puts "idle at $corner: $clocked of [dict size $registers] registers clocked"
set kinds {"clock gates" "clock buffers above gates" "clock buffers below gates" \
  "registers clocked" "registers stopped" logic}
foreach kind $kinds {
  dict set count $kind 0
  dict set dynamic $kind 0.0
  dict set leakage $kind 0.0
}
set units {}
set tree_power {}
set highest {}
set physical 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[dict exists $macros $name]} {
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [get_property $inst ref_name]]} {
    incr physical
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leak total
  if {[dict exists $clock_side $name]} {
    set side [lindex [dict get $clock_side $name] 0]
    set kind [dict get {gate "clock gates" above "clock buffers above gates" below "clock buffers below gates"} $side]
    dict lappend tree_power [dict get $clock_side $name] [expr {1e3 * $total}]
  } elseif {[dict exists $registers $name]} {
    set kind [expr {[dict get $registers $name] ? "registers clocked" : "registers stopped"}]
    if {[dict get $registers $name]} {
      set unit [register_unit $name]
      if {![dict exists $units $unit]} {
        dict set units $unit [list 0 0.0]
      }
      lassign [dict get $units $unit] number power
      dict set units $unit [list [incr number] [expr {$power + 1e3 * $total}]]
    }
  } else {
    set kind logic
  }
  dict incr count $kind
  dict set dynamic $kind [expr {[dict get $dynamic $kind] + 1e3 * ($internal + $switching)}]
  dict set leakage $kind [expr {[dict get $leakage $kind] + 1e3 * $leak}]
  lappend highest [list [expr {1e3 * $total}] $name]
}

# Print the breakdown, leakage apart
set all_leakage 0.0
puts [format "idle at %s: %-27s %6s %10s %10s" $corner kind cells "dynamic mW" "leakage mW"]
foreach kind $kinds {
  puts [format "idle at %s: %-27s %6d %10.3f %10.3f" $corner $kind [dict get $count $kind] \
    [dict get $dynamic $kind] [dict get $leakage $kind]]
  set all_leakage [expr {$all_leakage + [dict get $leakage $kind]}]
}
set listed [expr {[tcl::mathop::+ {*}[dict values $dynamic]] + $all_leakage}]
puts [format "idle at %s: %-27s %6d %10s %10.3f" $corner "fill, taps and decaps" $physical {} \
  [expr {$idle_cells - $listed}]]
puts [format "idle at %s: %-27s %6s %10s %10.3f" $corner "leakage, logical cells" {} {} $all_leakage]
foreach kind {above gate below} {
  foreach domain {clk_core_i clk_ctrl_i lane0_clk_i lane1_clk_i} {
    set powers {}
    if {[dict exists $tree_power [list $kind $domain]]} {
      set powers [dict get $tree_power [list $kind $domain]]
    }
    puts [format "idle at %s: clock cells %-5s gates on %-11s %5d %8.3f mW" $corner $kind $domain \
      [llength $powers] [tcl::mathop::+ 0.0 {*}$powers]]
  }
}
foreach item [lsort -real -decreasing -index {1 1} [lmap {unit item} $units {list $unit $item}]] {
  lassign $item unit unit_load
  puts [format "idle at %s: clocked registers in %-16s %6d %8.3f mW" $corner $unit {*}$unit_load]
}
foreach item [lrange [lsort -real -decreasing -index 0 $highest] 0 4] {
  puts [format "idle at %s: highest %8.4f mW %s" $corner {*}$item]
}
puts [format "idle at %s: memories %.2f mW, apart from the cells" $corner $idle_macros]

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
