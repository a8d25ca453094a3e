# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_views
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
} else {
  set netlist $repo_dir/build/syn/ufr.v
}
read_verilog $netlist
link_design ufr
set block [ord::get_db_block]
set db [ord::get_db]

# Sum cell and macro area, each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  foreach {plain twin} $scan_twins {
    if {[regsub "^${plain}x" $name "${twin}x" twin_name]} {
      set area [expr {[[$db findMaster $twin_name] getWidth] * [$master getHeight] / 1e6}]
      incr flop_count
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "cells %.0f um2 (%d flops as scan flops), macros %.0f um2" \
  $cell_area $flop_count $macro_area]

# Size the core, counting taps at one every tap distance along each row
set tap_master_db [$db findMaster $tap_master]
set tap_area [expr {[$tap_master_db getWidth] * [$tap_master_db getHeight] / 1e6}]
set row_height [expr {[$tap_master_db getHeight] / 1e3}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set width [expr {sqrt($core_area / $core_aspect)}]
  set rows [expr {$width * $core_aspect / $row_height}]
  set taps [expr {$rows * ($width / $tap_distance + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
}
set needed [expr {$cell_area + $macro_area + $taps * $tap_area}]

# Round the core to the placement grid, whichever way lands nearer the target utilization
set columns [expr {sqrt($core_area / $core_aspect) / $placement_grid}]
set best_error 1.0
foreach width_steps [list [expr {floor($columns)}] [expr {ceil($columns)}]] {
  set width [expr {$width_steps * $placement_grid}]
  set rows_exact [expr {$width * $core_aspect / $placement_grid}]
  foreach height_steps [list [expr {floor($rows_exact)}] [expr {ceil($rows_exact)}]] {
    set height [expr {$height_steps * $placement_grid}]
    set error [expr {abs($needed / ($width * $height) - $core_utilization)}]
    if {abs($height / $width - $core_aspect) <= 0.01 && $error < $best_error} {
      set best_error $error
      set core_width $width
      set core_height $height
    }
  }
}
puts [format "core sized for %.0f%%: %.2f x %.2f um" [expr {100 * $core_utilization}] $core_width $core_height]

# Keep the outline frozen at RTL freeze
lassign $core_outline core_width core_height
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set utilization [expr {$needed / ($core_width * $core_height)}]
puts [format "core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height [expr {100 * $utilization}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# Frame banks along the south edge
set banks [macros_of fakeram_256x128]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / 1e3}]
set bank_height [expr {[$bank_master getHeight] / 1e3}]

# Choose the bank arrangement from the channel width that one row leaves
set row_channel [expr {$min_row_width + 2 * $macro_halo + 0.216}]
set pairs_per_row [expr {[llength $banks] / 2}]
set channel [snap [expr {($core_width - [llength $banks] * $bank_width) / $pairs_per_row}] 0.054]
if {$channel >= $row_channel} {
  puts "frame banks: one row of [llength $banks], channels $channel um with rows"
} elseif {$channel >= $min_routing_channel} {
  puts "frame banks: one row of [llength $banks], channels $channel um without rows"
} else {
  set pairs_per_row [expr {$pairs_per_row / 2}]
  set channel $row_channel
  puts "frame banks: two rows of [expr {2 * $pairs_per_row}], channels $channel um with rows"
}

# Place one row of mirrored pairs facing a shared pin channel
proc place_pairs {left_macros right_macros x y channel} {
  foreach left $left_macros right $right_macros {
    set left_width [expr {[[$left getMaster] getWidth] / 1e3}]
    set right_width [expr {[[$right getMaster] getWidth] / 1e3}]
    place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY -exact
    set x [expr {$x + $left_width + $channel}]
    place_macro -macro_name [$right getName] -location [list $x $y] -orientation R0 -exact
    set x [expr {$x + $right_width}]
  }
  return $x
}

set bank_rows [expr {[llength $banks] / (2 * $pairs_per_row)}]
for {set row 0} {$row < $bank_rows} {incr row} {
  set first [expr {2 * $pairs_per_row * $row}]
  set lefts {}
  set rights {}
  for {set pair 0} {$pair < $pairs_per_row} {incr pair} {
    lappend lefts [lindex $banks [expr {$first + 2 * $pair}]]
    lappend rights [lindex $banks [expr {$first + 2 * $pair + 1}]]
  }
  set y [expr {$core_ly + $row * $bank_height}]
  place_pairs $lefts $rights $core_lx $y $channel
}
set bank_top [expr {$core_ly + $bank_rows * $bank_height}]

# LLID tables and counter banks in the north-east, each port's pair on one channel
set tables [macros_of fakeram7_256x32]
set counters [macros_of fakeram_256x64]
set table_width [expr {[[[lindex $tables 0] getMaster] getWidth] / 1e3}]
set counter_width [expr {[[[lindex $counters 0] getMaster] getWidth] / 1e3}]
set counter_height [expr {[[[lindex $counters 0] getMaster] getHeight] / 1e3}]
set group_pairs [expr {[llength $tables] / 2}]
set group_width [expr {$group_pairs * ($table_width + $row_channel + $counter_width)}]
set group_x [expr {$core_ux - $group_width}]

# Keep the two rows apart by five M4 tracks: abutted, the upper row's
# lowest read pin had no legal access and the router left 16 markers there.
set row_gap $macro_row_gap
set group_y [expr {$core_uy - 2 * $counter_height - $row_gap}]
for {set row 0} {$row < 2} {incr row} {
  set first [expr {$row * $group_pairs}]
  set last [expr {$first + $group_pairs - 1}]
  set y [expr {$group_y + $row * ($counter_height + $row_gap)}]
  place_pairs [lrange $tables $first $last] [lrange $counters $first $last] $group_x $y $row_channel
}
puts [format "LLID and counter group %.2f x %.2f um at x %.2f" $group_width \
  [expr {2 * $counter_height}] $group_x]
if {$group_x - $core_lx < $min_row_width || $group_y - $bank_top < $min_row_width + 2 * $macro_halo} {
  puts "error: the macros leave no room for logic between them"
  exit 1
}

# Fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Cut the rows, keeping no piece under the least row width
cut_rows -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $min_row_width

# Keep global placement out of the pin channels between facing macros
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
}
set channel_count 0
foreach left $macro_boxes {
  lassign $left lx1 ly1 lx2 ly2 lorient
  if {$lorient ne "MY"} {
    continue
  }
  foreach right $macro_boxes {
    lassign $right rx1 ry1 rx2 ry2 rorient
    if {$rorient eq "R0" && $ry1 == $ly1 && $rx1 > $lx2 && $rx1 - $lx2 < [dbu 40]} {
      set blockage [odb::dbBlockage_create $block $lx2 $ly1 $rx1 [expr {max($ly2, $ry2)}]]
      $blockage setSoft
      incr channel_count
    }
  }
}
puts "soft blockages over $channel_count channels"

# Close the edges behind macros to pins
set excludes {}
foreach macro $macro_boxes {
  lassign $macro x1 y1 x2 y2
  set x1 [expr {$x1 / 1e3 - $macro_halo}]
  set y1 [expr {$y1 / 1e3 - $macro_halo}]
  set x2 [expr {$x2 / 1e3 + $macro_halo}]
  set y2 [expr {$y2 / 1e3 + $macro_halo}]
  if {$y1 <= $core_ly} {
    lappend excludes -exclude bottom:$x1-$x2
  }
  if {$y2 >= $core_uy} {
    lappend excludes -exclude top:$x1-$x2
  }
  if {$x1 <= $core_lx} {
    lappend excludes -exclude left:$y1-$y2
  }
  if {$x2 >= $core_ux} {
    lappend excludes -exclude right:$y1-$y2
  }
}

# Place each lane's pins at the west edge, its clock in the middle of its data
set lane_pitch 0.576
set west_span [expr {$core_uy - $bank_top}]
foreach lane {0 1} {
  set data_pins {}
  foreach port [get_ports lane${lane}_data_i*] {
    lappend data_pins [get_name $port]
  }
  set data_pins [lsort -dictionary $data_pins]
  set half [expr {[llength $data_pins] / 2}]
  set lane_pins [concat [lrange $data_pins 0 [expr {$half - 1}]] lane${lane}_clk_i \
    [lrange $data_pins $half end] rst_lane${lane}_ni]
  set centre [expr {$bank_top + $west_span * ($lane + 1) / 3.0}]
  set y [snap [expr {$centre - $half * $lane_pitch}] 0.048]
  foreach pin $lane_pins {
    place_pin -pin_name $pin -layer M4 -location [list 0 [expr {$y + 0.012}]] -force_to_die_boundary
    set y [expr {$y + $lane_pitch}]
  }
}

# Place the core clock and reset at north centre, in a channel if a macro is behind it
set clock_x [expr {($core_lx + $core_ux) / 2}]
foreach macro $macro_boxes {
  lassign $macro x1 y1 x2 y2
  if {$y2 / 1e3 >= $core_uy && $clock_x >= $x1 / 1e3 - $macro_halo && $clock_x <= $x2 / 1e3 + $macro_halo} {
    set best {}
    foreach left $macro_boxes {
      foreach right $macro_boxes {
        set gap_x1 [expr {[lindex $left 2] / 1e3}]
        set gap_x2 [expr {[lindex $right 0] / 1e3}]
        if {[lindex $left 3] / 1e3 >= $core_uy && [lindex $right 3] / 1e3 >= $core_uy \
            && $gap_x2 - $gap_x1 >= $row_channel && $gap_x2 - $gap_x1 < 40} {
          set middle [expr {($gap_x1 + $gap_x2) / 2}]
          if {$best eq {} || abs($middle - $clock_x) < abs($best - $clock_x)} {
            set best $middle
          }
        }
      }
    }
    set clock_x $best
    break
  }
}
set clock_x [snap $clock_x 0.048]
set die_top [expr {$core_uy + $core_margin}]
place_pin -pin_name clk_core_i -layer M5 -location [list [expr {$clock_x + 0.012}] $die_top] \
  -force_to_die_boundary
place_pin -pin_name rst_core_ni -layer M5 -location [list [expr {$clock_x + 0.012 + 0.576}] $die_top] \
  -force_to_die_boundary

# Place the other pins by edge
set north_pins [get_ports {s_axil_* irq_o clk_ctrl_i rst_ctrl_ni mpcp_time_i*}]
set_io_pin_constraint -pin_names $north_pins -region top:$core_lx-[expr {$group_x - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports pb_*] \
  -region right:[expr {$bank_top + $macro_halo}]-[expr {$group_y - $macro_halo}]

# Place the scan pins on the south edge beside their chains
#
# The stitching stage cuts the core domain into thirteen strips from west to
# east, chain k in strip k, with both chain ends at the south edge. The
# control and lane chains (13 to 15) end near the west band, and the scan
# enable and mode pins sit beside them.
set die_bottom [expr {$core_ly - $core_margin}]
set scan_pitch 0.576
set strip_width [expr {($core_ux - $core_lx) / 13.0}]
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 13} {
    set x [expr {$core_lx + ($chain + 0.5) * $strip_width}]
  } else {
    set x [expr {$core_lx + 2.0 + ($chain - 13) * 2 * $scan_pitch}]
  }
  set x [snap $x 0.048]
  place_pin -pin_name "scan_in_i\[$chain\]" -layer M5 \
    -location [list [expr {$x + 0.012}] $die_bottom] -force_to_die_boundary
  place_pin -pin_name "scan_out_o\[$chain\]" -layer M5 \
    -location [list [expr {$x + 0.012 + $scan_pitch}] $die_bottom] -force_to_die_boundary
}
set x [snap [expr {$core_lx + 2.0 + 6 * $scan_pitch}] 0.048]
foreach pin {scan_en_i scan_mode_i} {
  place_pin -pin_name $pin -layer M5 -location [list [expr {$x + 0.012}] $die_bottom] \
    -force_to_die_boundary
  set x [expr {$x + $scan_pitch}]
}
place_pins -hor_layers M4 -ver_layers M5 {*}$excludes

# Take every signal pin from an earlier layout, when PIN_DEF names one, so
# that a layout of another netlist keeps that layout's pins and their order
# exactly: the same layer, shape, place and status for each port
proc copy_pins {def_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set in [open $def_file]
  set text [read $in]
  close $in
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] || $units != [$block getDbUnitsPerMicron]} {
    error "$def_file: no units, or units other than the layout's"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "$def_file: no PINS section"
  }
  set pins {}
  foreach statement [split [string map {" ;\n" "\x01"} $section] "\x01"] {
    if {![regexp {^\s*- (\S+) \+ NET} $statement -> name] || [string match "*+ SPECIAL*" $statement]} {
      continue
    }
    set layers [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement]
    if {[llength $layers] != 6 \
        || ![regexp {\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) N$} [string trimright $statement " ;\n"] -> status x y]} {
      error "$def_file: pin $name is not one box placed north"
    }
    lassign $layers -> layer x1 y1 x2 y2
    dict set pins $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $status]
  }
  set copied 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
      error "$def_file has no pin $name"
    }
    lassign [dict get $pins $name] layer x1 y1 x2 y2 status
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus [dict get {FIXED FIRM PLACED PLACED} $status]
    dict unset pins $name
    incr copied
  }
  if {[dict size $pins] > 0} {
    error "$def_file has pins that the netlist lacks: [dict keys $pins]"
  }
  puts "pins copied from $def_file: $copied"
}

if {[info exists ::env(PIN_DEF)]} {
  copy_pins $::env(PIN_DEF)
}

save_stage 1_floorplan
