# Core and control clock report

source [file join [file dirname [info script]] common.tcl]

set def_file [setting LAYOUT_DEF [file join $repo_dir build pnr final.def]]
set corner [setting CORNER SS]
open_layout $def_file $corner

# Targets of the specification, in ps
set insertion_limit 380.0
set skew_limit 60.0

# Find the memories by the names that the timer uses, which the database writes with escaped brackets
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
}

# Find the late latency of the active edge at each flop of a clock, clock gates and memories left out
proc latencies {clock_name} {
  set clock [get_clocks $clock_name]
  lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise_time fall_time
  set flops {}
  foreach {edge edge_time option} [list rise $rise_time -rise_clock fall $fall_time -fall_clock] {
    foreach pin [all_registers $option $clock -clock_pins -edge_triggered] {
      if {![dict exists $::macros [get_full_name [$pin instance]]]} {
        lappend flops [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
      }
    }
  }
  return $flops
}

# Print the spread of a list of latencies and return least, mean and greatest
proc summary {label times} {
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-24s %6d pins: least %6.1f mean %6.1f greatest %6.1f ps" $label [llength $times] $least $mean $most]
  return [list $least $mean $most]
}

set core_flops [latencies clk_core]
set control_flops [latencies clk_ctrl]
if {[llength $core_flops] == 0 || [llength $control_flops] == 0} {
  result 0 "registers on both clocks" "[llength $core_flops] core, [llength $control_flops] control"
  finish clock_report_$corner $def_file
}

# Core clock over its registers
lassign [summary "clk_core registers" $core_flops] core_least core_mean core_most
set core_skew [expr {$core_most - $core_least}]
figure clk_core_insertion_${corner}_ps [format %.1f $core_most]
figure clk_core_skew_${corner}_ps [format %.1f $core_skew]
result [expr {$core_most <= $insertion_limit}] "clk_core insertion at $corner" \
  [format "%.1f ps, at most %.0f" $core_most $insertion_limit]
result [expr {$core_skew <= $skew_limit}] "clk_core skew at $corner" \
  [format "%.1f ps, at most %.0f" $core_skew $skew_limit]

# Memory clock pins, which join the register tree
set macro_latencies {}
foreach cell [get_cells *] {
  if {[dict exists $macros [get_full_name $cell]]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_name $pin] eq "clk"} {
        lappend macro_latencies [get_property $pin arrival_max_rise]
      }
    }
  }
}
if {[llength $macro_latencies] > 0} {
  summary "clk_core memories" $macro_latencies
}

# Control clock against the core clock
#
# The two clocks are edge-aligned at the pins and timed as one domain, so
# the control registers are held to the core limits together with the core
# registers.
lassign [summary "clk_ctrl registers" $control_flops] control_least control_mean control_most
set offset [expr {$control_mean - $core_mean}]
set joint_least [expr {min($core_least, $control_least)}]
set joint_most [expr {max($core_most, $control_most)}]
set joint_skew [expr {$joint_most - $joint_least}]
figure clk_ctrl_insertion_${corner}_ps [format %.1f $control_most]
figure clk_ctrl_offset_${corner}_ps [format %.1f $offset]
figure clk_core_ctrl_skew_${corner}_ps [format %.1f $joint_skew]
puts [format "clk_ctrl mean latency %.1f ps, %+.1f ps from clk_core's" $control_mean $offset]
result [expr {$control_most <= $insertion_limit}] "clk_ctrl insertion at $corner" \
  [format "%.1f ps, at most %.0f" $control_most $insertion_limit]
result [expr {$joint_skew <= $skew_limit}] "skew over clk_core and clk_ctrl registers at $corner" \
  [format "%.1f ps, at most %.0f" $joint_skew $skew_limit]

finish clock_report_$corner $def_file
