# Placement

source [file join [file dirname [info script]] common.tcl]

open_stage 3_scan
setup_timing
set block [ord::get_db_block]

# Map the free stretches of each row beside the west edge
set core_lx [[$block getCoreArea] xMin]
set row_orient {}
set row_used {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == $core_lx} {
    dict set row_orient [$box yMin] [$row getOrient]
    dict set row_used [$box yMin] {}
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [dict exists $row_used [$box yMin]]} {
    dict lappend row_used [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Find the first free site of a row beside the west edge
proc free_x {inst row_y} {
  global block core_lx row_used
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set x $core_lx
  foreach span [lsort -integer -index 0 [dict get $row_used $row_y]] {
    lassign $span x1 x2
    if {$x + $width <= $x1} {
      break
    }
    set x [expr {max($x, $x2)}]
  }
  return [expr {$core_lx + (($x - $core_lx + $site_width - 1) / $site_width) * $site_width}]
}

# Fix each lane capture flop in the nearby row where it lands closest to its data pin
# The flops are fixed before global placement, because the pull of the lane
# FIFO would otherwise move them away from the pins that the lane window is
# timed against.
set row_half [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
set search [dbu 2.0]
set captured 0
set farthest 0
foreach port [get_ports {lane0_data_i* lane1_data_i*}] {
  set bterm [$block findBTerm [get_name $port]]
  set pin_x [[$bterm getBBox] xCenter]
  set pin_y [[$bterm getBBox] yCenter]
  set nearby {}
  foreach row_y [dict keys $row_orient] {
    if {abs($row_y + $row_half - $pin_y) < $search} {
      lappend nearby $row_y
    }
  }
  set loads [[$bterm getNet] getITerms]
  while {[llength $loads] > 0} {
    set loads [lassign $loads iterm]
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      lappend loads {*}[[[$inst findITerm Y] getNet] getITerms]
    } elseif {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
      set best {}
      foreach row_y $nearby {
        set x [free_x $inst $row_y]
        set distance [expr {$x - $pin_x + abs($row_y + $row_half - $pin_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $x $row_y]
        }
      }
      lassign $best distance x row_y
      $inst setOrient [dict get $row_orient $row_y]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      dict lappend row_used $row_y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
      set farthest [expr {max($farthest, $distance)}]
      incr captured
    }
  }
}
puts [format "lane capture flops fixed at the west edge: %d, at most %.2f um from their pins" \
  $captured [expr {$farthest / 1e3}]]

# Place globally, timing driven
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Move the root clock gates, their enable flops and hold counters beside the core clock pin
# In idle only the trunk from the pin to these gates toggles, so they stand
# in a row just inside the north edge, centred on the pin, and the legalizer
# below takes the nearest free sites.
set clock_box [[$block findBTerm clk_core_i] getBBox]
set root_y [expr {[[$block getCoreArea] yMax] - [dbu 2.0]}]
set root_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_root\.g_gate\[\d+\]\.(u_gate\.u_icg|en_q|hold_q)} [string map {\\ {}} [$inst getName]]]} {
    lappend root_cells $inst
  }
}
set root_x [expr {[$clock_box xCenter] - [llength $root_cells] * [dbu 0.6]}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_cells] {
  $inst setLocation $root_x $root_y
  set root_x [expr {$root_x + [[$inst getMaster] getWidth] + [dbu 0.216]}]
}
puts "root gates and enable flops moved beside clk_core_i: [llength $root_cells]"

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup
repair_timing -setup
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing and area
estimate_parasitics -placement
report_checks -path_delay max -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

save_stage 4_place 1

# Write the netlist for the scan shift simulation
write_verilog $results_dir/4_place.v
