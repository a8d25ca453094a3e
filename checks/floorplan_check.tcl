# Floorplan, pin and scan check

set repo_dir [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(FP_SETTINGS)]} {
  source $::env(FP_SETTINGS)
} else {
  source $repo_dir/flow/common.tcl
}
if {[info exists ::env(FP_FLOORPLAN_DEF)]} {
  set floorplan_def $::env(FP_FLOORPLAN_DEF)
} else {
  set floorplan_def $repo_dir/build/pnr/3_scan.def
}
if {[info exists ::env(FP_PLACED_DEF)]} {
  set placed_def $::env(FP_PLACED_DEF)
} else {
  set placed_def $repo_dir/build/pnr/4_place.def
}

# Targets from the requirements and the plan
set target_utilization 0.63
set utilization_tolerance 0.01
set placed_utilization_max 0.75
set target_aspect 1.2
set aspect_tolerance 0.02
set target_top_layer M7
set target_row_width 14.0
set target_chains {clk_core_i 13 clk_ctrl_i 1 lane0_clk_i 1 lane1_clk_i 1}
set capture_reach 5.0
set macro_counts {fakeram_256x128 8 fakeram7_256x32 8 fakeram_256x64 8}
set pin_sides {
  lane*_data_i* left  lane*_clk_i left  rst_lane*_ni left
  pb_* right
  s_axil_* top  irq_o top  clk_ctrl_i top  rst_ctrl_ni top  mpcp_time_i* top
  clk_core_i top  rst_core_ni top
  scan_* bottom
}

set failures 0
set checks 0

# Print one result
proc result {ok what {detail {}}} {
  global failures checks
  incr checks
  if {$ok} {
    puts [format "PASS  %s %s" $what $detail]
  } else {
    puts [format "FAIL  %s %s" $what $detail]
    incr failures
  }
}

# Format database units as microns
proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# Check the flow's settings
puts "settings"
result [expr {abs($core_utilization - $target_utilization) < 1e-6}] "core utilization setting" \
  "$core_utilization, target $target_utilization"
result [expr {abs($core_aspect - $target_aspect) < 1e-6}] "aspect ratio setting" \
  "$core_aspect, target $target_aspect"
result [expr {$max_signal_layer eq $target_top_layer}] "top routing layer setting" \
  "$max_signal_layer, target $target_top_layer"
result [expr {$min_row_width >= $target_row_width}] "least row width setting" \
  "$min_row_width um, target $target_row_width um"
result [expr {$core_chains == [dict get $target_chains clk_core_i]}] "core scan chains setting" \
  "$core_chains, target [dict get $target_chains clk_core_i]"

# Read the views once
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set halo_dbu [expr {round($macro_halo * 1000)}]

# Check one layout
proc check_layout {def_file} {
  global tech top_level halo_dbu target_utilization utilization_tolerance placed_utilization_max
  global target_aspect aspect_tolerance target_row_width macro_counts pin_sides capture_reach
  global target_chains min_routing_channel

  puts "layout $def_file"
  if {![file exists $def_file]} {
    result 0 "layout present" "missing"
    return
  }
  if {[ord::get_db_block] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  read_def -continue_on_errors $def_file
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # Tell the floorplan from the placed design
  set placed 1
  set cell_area 0.0
  set macro_area 0.0
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } else {
      set cell_area [expr {$cell_area + $area}]
      lappend cells $inst
      if {![$inst isPlaced]} {
        set placed 0
      }
    }
  }
  set stage [expr {$placed ? "placed" : "floorplan"}]
  puts "  stage: $stage, [llength $cells] cells, [llength $macros] macros"

  # Take the core as the bounds of rows and macros, since channels without rows leave the row area short
  set bounds {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst $macros {
    set box [$inst getBBox]
    lappend bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign {0 0 0 0} core_lx core_ly core_ux core_uy
  if {[llength $bounds] > 0} {
    set core_lx [tcl::mathfunc::min {*}[lmap box $bounds {lindex $box 0}]]
    set core_ly [tcl::mathfunc::min {*}[lmap box $bounds {lindex $box 1}]]
    set core_ux [tcl::mathfunc::max {*}[lmap box $bounds {lindex $box 2}]]
    set core_uy [tcl::mathfunc::max {*}[lmap box $bounds {lindex $box 3}]]
  }
  set core_width [expr {$core_ux - $core_lx}]
  set core_height [expr {$core_uy - $core_ly}]

  # Utilization and shape of the core
  set core_area [expr {$core_width * $core_height / 1e6}]
  set utilization [expr {$core_area > 0 ? ($cell_area + $macro_area) / $core_area : 0}]
  set percent [format %.1f%% [expr {100 * $utilization}]]
  if {$stage eq "floorplan"} {
    # The outline was sized for the target at RTL freeze and is kept since,
    # so a later netlist may start below the target but never above it
    set outline {}
    if {[info exists ::core_outline]} {
      set outline $::core_outline
    }
    result [expr {[llength $outline] == 2 && abs([um $core_width] - [lindex $outline 0]) < 0.001
                  && abs([um $core_height] - [lindex $outline 1]) < 0.001}] \
      "core outline frozen at RTL freeze" "[um $core_width] x [um $core_height] um, frozen $outline"
    result [expr {$utilization <= $target_utilization + $utilization_tolerance}] \
      "utilization at the floorplan" "$percent, at most [expr {100 * ($target_utilization + $utilization_tolerance)}]% in the frozen outline"
  } else {
    result [expr {$utilization >= $target_utilization - $utilization_tolerance && $utilization <= $placed_utilization_max}] \
      "utilization after placement" "$percent, at most [expr {100 * $placed_utilization_max}]%"
  }
  set aspect [expr {$core_width > 0 ? double($core_height) / $core_width : 0}]
  result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] "core aspect ratio" \
    "[format %.3f $aspect] ([um $core_width] x [um $core_height] um), target $target_aspect"

  # Macro count, orientation, grid and tracks
  foreach {master_name count} $macro_counts {
    set found 0
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master_name} {
        incr found
      }
    }
    result [expr {$found == $count}] "macros of $master_name" "$found, expected $count"
  }
  set grid [$tech getManufacturingGrid]
  set m4_tracks {}
  set m4_grid [$block findTrackGrid [$tech findLayer M4]]
  if {$m4_grid ne "NULL"} {
    foreach y [$m4_grid getGridY] {
      dict set m4_tracks $y 1
    }
  }
  set off_grid {}
  set off_track {}
  set bad_orient {}
  set unfixed {}
  foreach inst $macros {
    set name [$inst getName]
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend off_grid $name
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend bad_orient "$name [$inst getOrient]"
    }
    if {![$inst isFixed]} {
      lappend unfixed $name
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        if {![dict exists $m4_tracks [[$iterm getBBox] yCenter]]} {
          lappend off_track $name
          break
        }
      }
    }
  }
  result [expr {[llength $off_grid] == 0}] "macros on the manufacturing grid" [lrange $off_grid 0 3]
  result [expr {[dict size $m4_tracks] > 0 && [llength $off_track] == 0}] "macro pins on M4 tracks" \
    [expr {[dict size $m4_tracks] == 0 ? "no M4 tracks" : [lrange $off_track 0 3]}]
  result [expr {[llength $bad_orient] == 0}] "macro orientations R0 and MY" [lrange $bad_orient 0 3]
  result [expr {[llength $unfixed] == 0}] "macros fixed" [lrange $unfixed 0 3]

  # Mirrored pairs facing one channel, with a soft blockage over it
  set soft_boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend soft_boxes [$blockage getBBox]
    }
  }
  array set paired {}
  set narrow {}
  set open_channels {}
  foreach left $macros {
    if {[$left getOrient] ne "MY"} {
      continue
    }
    set lbox [$left getBBox]
    set partner {}
    foreach right $macros {
      set rbox [$right getBBox]
      if {[$right getOrient] eq "R0" && [$rbox yMin] == [$lbox yMin] && [$rbox xMin] > [$lbox xMax]} {
        if {$partner eq {} || [$rbox xMin] < [[$partner getBBox] xMin]} {
          set partner $right
        }
      }
    }
    if {$partner eq {}} {
      continue
    }
    set paired($left) 1
    set paired($partner) 1
    set x1 [$lbox xMax]
    set x2 [[$partner getBBox] xMin]
    set channel_rows 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < [$lbox yMax] && [$box yMax] > [$lbox yMin]} {
        incr channel_rows
      }
    }
    set least [expr {$channel_rows > 0 ? round(1000 * $target_row_width) + 2 * $halo_dbu : round(1000 * $min_routing_channel)}]
    if {$x2 - $x1 < $least} {
      lappend narrow "[$left getName] [um [expr {$x2 - $x1}]] um"
    }
    set covered 0
    foreach box $soft_boxes {
      if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= [$lbox yMin] && [$box yMax] >= [$lbox yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_channels [$left getName]
    }
  }
  set unpaired {}
  foreach inst $macros {
    if {![info exists paired($inst)]} {
      lappend unpaired [$inst getName]
    }
  }
  result [expr {[llength $macros] > 0 && [llength $unpaired] == 0}] "macros in mirrored pairs across a channel" \
    [lrange $unpaired 0 3]
  result [expr {[llength $narrow] == 0}] "channels wide enough for their rows, or for routing" [lrange $narrow 0 3]
  result [expr {[llength $open_channels] == 0}] "soft blockage over every channel" [lrange $open_channels 0 3]

  # Macro regions: banks on the south edge, tables and counters in the north-east
  set south_misses {}
  set north_misses {}
  set group_east 0
  set group_west $core_ux
  foreach inst $macros {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master getName] eq "fakeram_256x128"} {
      if {([$box yMin] - $core_ly) % [$master getHeight] != 0 || [$box yMin] > $core_ly + [$master getHeight]} {
        lappend south_misses [$inst getName]
      }
    } else {
      set group_east [expr {max($group_east, [$box xMax])}]
      set group_west [expr {min($group_west, [$box xMin])}]
      if {[$box yMax] < $core_uy - [$master getHeight] - round(1000 * $::macro_row_gap)} {
        lappend north_misses [$inst getName]
      }
    }
  }
  result [expr {[llength $south_misses] == 0}] "frame banks in rows at the south edge" [lrange $south_misses 0 3]
  set west_room [expr {$group_west - $core_lx}]
  result [expr {[llength $north_misses] == 0 && $group_east == $core_ux && $west_room >= round(1000 * $target_row_width)}] \
    "LLID tables and counters at the north-east corner" \
    "[lrange $north_misses 0 3] east edge [um $group_east], [um $west_room] um free to the west"

  # Rows: none beside a macro under the least width, none inside a halo
  set short_rows 0
  set halo_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < round(1000 * $target_row_width)} {
      incr short_rows
    }
    foreach inst $macros {
      set mbox [$inst getBBox]
      set reach [expr {$halo_dbu - 54}]
      if {[$box xMin] < [$mbox xMax] + $reach && [$box xMax] > [$mbox xMin] - $reach \
          && [$box yMin] < [$mbox yMax] + $reach && [$box yMax] > [$mbox yMin] - $reach} {
        incr halo_rows
        break
      }
    }
  }
  result [expr {[llength [$block getRows]] > 0 && $short_rows == 0}] "rows of at least $target_row_width um" \
    "$short_rows shorter, [llength [$block getRows]] rows"
  result [expr {$halo_rows == 0}] "no rows inside macro halos" "$halo_rows rows"

  # Pin sides
  set wrong_side {}
  set no_rule {}
  set pin_x {}
  set pin_y {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
      continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    dict set pin_x $name [$box xCenter]
    dict set pin_y $name [$box yCenter]
    set side none
    if {[$box xMin] <= [$die xMin]} {
      set side left
    } elseif {[$box xMax] >= [$die xMax]} {
      set side right
    } elseif {[$box yMax] >= [$die yMax]} {
      set side top
    } elseif {[$box yMin] <= [$die yMin]} {
      set side bottom
    }
    set expected {}
    foreach {pattern pattern_side} $pin_sides {
      if {[string match $pattern $name]} {
        set expected $pattern_side
        break
      }
    }
    if {$expected eq {}} {
      lappend no_rule $name
    } elseif {$side ne $expected} {
      lappend wrong_side "$name $side"
    }
  }
  result [expr {[llength $no_rule] == 0}] "every pin has a side" [lrange $no_rule 0 3]
  result [expr {[dict size $pin_x] > 0 && [llength $wrong_side] == 0}] "pins on their sides" \
    "[llength $wrong_side] wrong [lrange $wrong_side 0 3]"
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set clock_ok [expr {[dict exists $pin_x clk_core_i] && abs([dict get $pin_x clk_core_i] - $centre) <= [$die dx] / 8}]
  result $clock_ok "core clock pin at north centre" \
    "within [um [expr {[$die dx] / 8}]] um of x [um $centre]"
  foreach lane {0 1} {
    set below 0
    set total 0
    if {[dict exists $pin_y lane${lane}_clk_i]} {
      set clock_y [dict get $pin_y lane${lane}_clk_i]
      dict for {name y} $pin_y {
        if {[string match lane${lane}_data_i* $name]} {
          incr total
          if {$y < $clock_y} {
            incr below
          }
        }
      }
    }
    result [expr {$total > 0 && abs(2 * $below - $total) <= 1}] "lane $lane clock pin in the middle of its data pins" \
      "$below of $total below it"
  }

  # Layers: nothing above the top routing layer
  set high_shapes 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          incr high_shapes
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          incr high_shapes
        }
      }
    }
  }
  result [expr {$high_shapes == 0}] "pins and grid on $::target_top_layer or below" "$high_shapes shapes above"

  # Scan flops with their enable on the scan enable pin
  set plain_flops {}
  set scan_flops {}
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
      lappend scan_flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend plain_flops [$inst getName]
    }
  }
  result [expr {[llength $scan_flops] > 0 && [llength $plain_flops] == 0}] "every register a scan flop" \
    "[llength $scan_flops] scan, [llength $plain_flops] plain [lrange $plain_flops 0 2]"
  set loose_enables 0
  foreach inst $scan_flops {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [enable_root $net] ne "scan_en_i"} {
      incr loose_enables
    }
  }
  result [expr {$loose_enables == 0}] "scan enables driven from scan_en_i" "$loose_enables not"
  if {$stage eq "placed"} {
    lassign [enable_tree $block] buffers largest levels
    puts "note  scan enable tree: $buffers buffers, largest fanout $largest, $levels levels"
  }

  # Lane capture flops beside their pins
  if {$stage eq "placed"} {
    set far 0
    set captured 0
    foreach bterm [$block getBTerms] {
      if {![string match lane*_data_i* [$bterm getName]]} {
        continue
      }
      set pin_box [$bterm getBBox]
      foreach flop [capture_flops [$bterm getNet]] {
        incr captured
        set box [$flop getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
        if {$distance > round(1000 * $capture_reach)} {
          incr far
        }
      }
    }
    result [expr {$captured > 0 && $far == 0}] "lane capture flops within $capture_reach um of their pins" \
      "$far of $captured further"
  }

  # Scan chains, once stitched
  set stitched 0
  foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      set stitched 1
      break
    }
  }
  if {!$stitched} {
    puts "note  scan chains not stitched yet, so not traced"
    return
  }
  check_chains $block $scan_flops
}

# Find the port behind a net, through buffers
proc enable_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [[$iterm getInst] findITerm A]
        if {$pin ne "NULL"} {
          set next [$pin getNet]
        }
      }
    }
    if {$next eq {} || $next eq "NULL"} {
      return none
    }
    set net $next
  }
  return none
}

# Measure the buffer tree behind scan_en_i
proc enable_tree {block} {
  set buffers 0
  set largest 0
  set levels 0
  set nets [list [list [[$block findBTerm scan_en_i] getNet] 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets item]
    lassign $item net level
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
        set levels [expr {max($levels, $level + 1)}]
      }
    }
    set largest [expr {max($largest, $fanout)}]
  }
  return [list $buffers $largest $levels]
}

# Find the flops whose D input a net reaches, through buffers
proc capture_flops {net} {
  set flops {}
  set loads [$net getITerms]
  while {[llength $loads] > 0} {
    set loads [lassign $loads iterm]
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name] && [$iterm isInputSignal]} {
      lappend loads {*}[[[$inst findITerm Y] getNet] getITerms]
    } elseif {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Follow a net to the scan inputs and scan outputs it reaches, through buffers
# Other output ports are passed over, since a chain can run through a flop
# that also drives a functional output.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out_o* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV)} $master_name] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

# Trace the chains from each scan input to its scan output
proc check_chains {block scan_flops} {
  global target_chains
  set chain_count 0
  dict for {domain count} $target_chains {
    incr chain_count $count
  }
  array set seen {}
  set domain_chains {}
  set broken {}
  set mixed {}
  set late_falling {}
  set sync_ends {}
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in_i\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend broken "chain $chain has no input"
      lappend lengths 0
      continue
    }
    set net [$bterm getNet]
    set flops {}
    set end {}
    while {1} {
      set next [chain_loads $net]
      if {[llength $next] != 1} {
        lappend broken "chain $chain splits or stops after [llength $flops] flops"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[info exists seen($object)]} {
        lappend broken "chain $chain meets a flop twice"
        break
      }
      set seen($object) $chain
      lappend flops $object
      set net [[$object findITerm QN] getNet]
    }
    if {$end ne "scan_out_o\[$chain\]"} {
      lappend broken "chain $chain ends at '$end'"
    }
    lappend lengths [llength $flops]
    if {[llength $flops] == 0} {
      continue
    }

    # One domain, falling-edge flops first, no synchronizer first stage at the end
    set domains {}
    set rising_seen 0
    foreach flop $flops {
      set domain [clock_root [[$flop findITerm CLK] getNet]]
      if {$domain ni $domains} {
        lappend domains $domain
      }
      if {[string match SDFL* [[$flop getMaster] getName]]} {
        if {$rising_seen} {
          lappend late_falling $chain
        }
      } else {
        set rising_seen 1
      }
    }
    if {[llength $domains] != 1} {
      lappend mixed "chain $chain: $domains"
    }
    if {[string match lane* [lindex $domains 0]] && ![string match SDFL* [[[lindex $flops 0] getMaster] getName]]} {
      lappend late_falling $chain
    }
    dict lappend domain_chains [lindex $domains 0] $chain
    set last [lindex $flops end]
    if {[string match *.stage1_q* [$last getName]]} {
      lappend sync_ends "chain $chain on [$last getName]"
    }
    set driver_domain [clock_domain_of_driver [[$last findITerm D] getNet]]
    if {$driver_domain ne "" && $driver_domain ne [lindex $domains 0]} {
      lappend sync_ends "chain $chain from $driver_domain"
    }
  }
  set missed [expr {[llength $scan_flops] - [array size seen]}]
  result [expr {[llength $broken] == 0}] "scan chains from scan_in_i to scan_out_o" [lrange $broken 0 3]
  result [expr {$missed == 0}] "every scan flop on a chain" "$missed left out"
  result [expr {[llength $mixed] == 0}] "one clock domain a chain" [lrange $mixed 0 3]
  set counts_ok 1
  dict for {domain count} $target_chains {
    set have [expr {[dict exists $domain_chains $domain] ? [llength [dict get $domain_chains $domain]] : 0}]
    if {$have != $count} {
      set counts_ok 0
    }
  }
  result $counts_ok "chains by domain" "[dict map {domain chains} $domain_chains {llength $chains}], target $target_chains"
  set core_lengths {}
  if {[dict exists $domain_chains clk_core_i]} {
    foreach chain [dict get $domain_chains clk_core_i] {
      lappend core_lengths [lindex $lengths $chain]
    }
  }
  set spread [expr {[llength $core_lengths] > 0 ? [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] : 0}]
  result [expr {[llength $core_lengths] > 0 && $spread <= 1}] "core chains balanced" "lengths differ by $spread"
  result [expr {[llength $late_falling] == 0}] "falling-edge flops at the head of their chains" [lsort -unique $late_falling]
  result [expr {[llength $sync_ends] == 0}] "no chain ends on a synchronizer first stage" [lrange $sync_ends 0 3]
  puts "  chain lengths: $lengths"
}

# Find the clock domain of the flop or the reset pin that drives a net directly
proc clock_domain_of_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[string match rst_* [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(SDF|BUF)} [[$inst getMaster] getName]]} {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
          return [clock_root [$clock_pin getNet]]
        }
        return [clock_domain_of_driver [[$inst findITerm A] getNet]]
      }
    }
  }
  return ""
}

check_layout $floorplan_def
if {[file normalize $placed_def] ne [file normalize $floorplan_def]} {
  check_layout $placed_def
}

puts "floorplan check: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
