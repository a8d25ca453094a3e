# Clock pads: delay the earliest core clock leaves on the routed layout
# Every core clock net that feeds registers clocked earlier than
# PAD_FLOOR ps at the slow corner (late arrival on the extracted wires), and
# none later than PAD_CEILING ps, gets one buffer after its driver, placed
# at its loads' centre. Only those nets and the new buffers' inputs are
# routed again; every other cell stays where it is. The ECO stage then
# repairs what the later edges changed, on this stage's database.
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] changes.tcl]

# Remove the last result, so that a failed run leaves no stale database
file delete -force $results_dir/6_pad.odb $results_dir/6_pad_drc.rpt

set start_stage 6_route
if {[info exists ::env(PAD_INPUT)]} {
  set start_stage $::env(PAD_INPUT)
}
foreach name {PAD_FLOOR PAD_CEILING PAD_CELL} {
  if {![info exists ::env($name)]} {
    puts "error: $name is not set"
    exit 1
  }
}
set floor $::env(PAD_FLOOR)
set ceiling $::env(PAD_CEILING)
set cell $::env(PAD_CELL)

set ::clock_tree_built 1
open_corners $start_stage
set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Group the core clock's register clock pins by net, with their late arrivals
proc leaf_arrivals {} {
  set nets {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks clk_core]] {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend nets $net [get_property $pin arrival_max_rise]
  }
  return $nets
}

# Print the spread of the late arrivals at the slow corner
proc report_arrivals {label nets} {
  set all {}
  dict for {net times} $nets {
    lappend all {*}$times
  }
  if {[llength $all] == 0} {
    puts "error: no core clock register pins found"
    exit 1
  }
  set least [tcl::mathfunc::min {*}$all]
  set most [tcl::mathfunc::max {*}$all]
  puts [format "pad: %s, %d register clock pins, late arrival at slow %.1f to %.1f ps, spread %.1f ps" \
    $label [llength $all] $least $most [expr {$most - $least}]]
}

set nets [leaf_arrivals]
report_arrivals "before the pads" $nets
set chosen {}
dict for {net times} $nets {
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  if {$least < $floor && $most < $ceiling} {
    lappend chosen $net
    puts [format "pad: %s, %d registers, %.1f to %.1f ps" $net [llength $times] $least $most]
  }
}
if {[llength $chosen] == 0} {
  puts "pad: no net below $floor ps, database written unchanged"
  write_db $results_dir/6_pad.odb
  file copy -force $results_dir/${start_stage}_drc.rpt $results_dir/6_pad_drc.rpt
  puts "wrote $results_dir/6_pad.odb"
  exit 0
}

global_route -start_incremental
set new {}
set unit [expr {double([$block getDbUnitsPerMicron])}]
foreach name $chosen {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $unit}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $unit}]
  set buffer [insert_buffer -buffer_cell $cell -net [get_nets $name] -location [list $x $y] \
    -buffer_name clk_core_pad -net_name clk_core_pad]
  lappend new [get_full_name $buffer]
}

# Legalise the new buffers only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new [string map {\\ {}} [$inst getName]]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The chosen nets keep their names and loads, now driven by the new
# buffers. insert_buffer leaves them unwired; take off any wire left.
set unwired 0
foreach name $chosen {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "error: net $name not found after the insertion"
    exit 1
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "pad: [llength $new] buffers of $cell, wires taken off $unwired of [llength $chosen] nets"
global_route -end_incremental
detailed_route -output_drc $results_dir/6_pad_drc.rpt -verbose 1
set markers [router_markers $results_dir/6_pad_drc.rpt]
puts "router violations: $markers"

# Time the padded layout on its extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_arrivals "after the pads" [leaf_arrivals]
report_stage 6_pad
write_db $results_dir/6_pad.odb
puts "wrote $results_dir/6_pad.odb"
