# Trial, not in any stage: delay the earliest core clock leaves on the routed layout (run 28)
# Every core clock net that feeds registers clocked earlier than
# PAD_FLOOR ps at the slow corner (late arrival on the extracted wires), and
# none later than PAD_CEILING ps, gets one buffer after its driver, placed
# at its loads' centre; only those nets and the new ones are routed again.
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] changes.tcl]
set ::clock_tree_built 1
open_corners $::env(PAD_INPUT)
set block [ord::get_db_block]
set floor $::env(PAD_FLOOR)
set ceiling $::env(PAD_CEILING)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set nets {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks clk_core]] {
  set net [get_full_name [get_nets -of_objects $pin]]
  dict lappend nets $net [get_property $pin arrival_max_rise]
}
set chosen {}
dict for {net times} $nets {
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  if {$least < $floor && $most < $ceiling} {
    lappend chosen $net
    puts [format "pad: %s, %d registers, %.1f to %.1f ps" $net [llength $times] $least $most]
  }
}
global_route -start_incremental
set new {}
foreach name $chosen {
  set net [$block findNet $name]
  set xs {}; set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xCenter]; lappend ys [$box yCenter]
    }
  }
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $unit}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $unit}]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $name] -location [list $x $y] \
    -buffer_name clk_core_pad -net_name clk_core_pad]
  lappend new [get_full_name $buffer]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new [string map {\\ {}} [$inst getName]]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
# The chosen nets keep their names and loads, now driven by the new
# buffers: take their wires off, so that the router draws them again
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
puts "pad: wires taken off $unwired of [llength $chosen] nets (insert_buffer leaves a changed net unwired)"
puts "pad: [llength $new] buffers, wires taken off $unwired nets"
global_route -end_incremental
detailed_route -output_drc $results_dir/6_pad_drc.rpt -verbose 1
puts "router violations: [router_markers $results_dir/6_pad_drc.rpt]"
write_db $results_dir/6_eco.odb
puts "wrote $results_dir/6_eco.odb"
