# Routed database with setup and hold misses

source [file join [file dirname [info script]] .. .. .. flow corners.tcl]

set bad_dir $::env(BAD_DIR)
file mkdir $bad_dir

set ::clock_tree_built 1
open_corners 6_route
set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage clean

# Find the database cells along a timing path, leaving out registers, ports, held cells and the clock tree
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(S?DFF|SDF|ICG)} $master] || [$inst isDoNotTouch] || [lsearch -exact $cells $inst] >= 0} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Find the narrowest usable RVT master of a cell's family no wider than the cell
proc weakest_master {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_[LR]$} [$master getName] -> family]} {
    return $master
  }
  set best $master
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${family}x\[0-9\]+f?_ASAP7_75t_R\$" $name]} {
        continue
      }
      if {[$candidate getWidth] < [$best getWidth]
          || ([$candidate getWidth] == [$best getWidth] && $best eq $master)} {
        set best $candidate
      }
    }
  }
  return $best
}

# Keep the nets of a cell for rerouting
proc note_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      set ::touched([$net getName]) 1
    }
  }
}

# Open an incremental routing session for the edits
global_route -start_incremental

# Weaken every cell on the three worst setup paths at the slow corner
set weakened 0
set paths [find_timing_paths -path_delay max -scene slow -group_path_count 3 -endpoint_path_count 1 \
  -sort_by_slack]
foreach path_end [lrange $paths 0 2] {
  foreach inst [path_cells $path_end] {
    set before [[$inst getMaster] getName]
    set weaker [weakest_master $inst]
    if {[$weaker getName] eq $before} {
      continue
    }
    $inst swapMaster $weaker
    note_nets $inst
    incr weakened
    puts "weakened [$inst getName] from $before to [$weaker getName]"
  }
}

# Take out the hold buffers of the narrowest hold paths at the fast corner
set removed {}
set paths [find_timing_paths -path_delay min -scene fast -group_path_count 400 -endpoint_path_count 1 \
  -sort_by_slack -slack_max 20]
foreach path_end $paths {
  if {[llength $removed] >= 8} {
    break
  }
  foreach inst [path_cells $path_end] {
    if {[string match hold* [$inst getName]] && [lsearch -exact $removed [$inst getName]] < 0} {
      note_nets $inst
      lappend removed [$inst getName]
      puts [format "removing %s (%s) from the hold path to %s, %.1f ps" [$inst getName] \
        [[$inst getMaster] getName] [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
      break
    }
  }
}
remove_buffers [get_cells $removed]

# Put a chain of held delay cells in front of the worst setup endpoint, when asked
# The repair must leave dont_touch cells alone, so this miss cannot be closed
# and the stage has to fail on it.
set delay_cells [expr {[info exists ::env(BAD_DELAY_CELLS)] ? $::env(BAD_DELAY_CELLS) : 0}]
if {$delay_cells > 0} {
  set path_end [lindex [find_timing_paths -path_delay max -scene slow -group_path_count 1 -sort_by_slack] 0]
  set endpoint [sta::sta_to_db_pin [$path_end pin]]
  set flop [$endpoint getInst]
  set net [$endpoint getNet]
  note_nets $flop
  lassign [$flop getLocation] x y
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  $endpoint disconnect
  set delays {}
  set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  for {set index 0} {$index < $delay_cells} {incr index} {
    set cell [odb::dbInst_create $block $delay_master eco_bad_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block eco_bad_delay_${index}_net]
    [$cell findITerm Y] connect $net
    set touched([$net getName]) 1
    lappend delays $cell
  }
  $endpoint connect $net
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach cell $delays {
    $cell setDoNotTouch 1
  }
  puts "put $delay_cells held delay cells in front of [$flop getName]"
}

# Route the changed nets again
set rerouted 0
foreach name [array names touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
detailed_route -output_drc $bad_dir/6_route_drc.rpt -verbose 0
puts "weakened $weakened cells, removed [llength $removed] hold buffers, rerouted $rerouted nets"

# Save the damaged copy, then measure it
write_db $bad_dir/6_route.odb
puts "wrote $bad_dir/6_route.odb"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage damaged
