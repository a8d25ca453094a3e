# Slow and fast corners

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]

# Take the fast views beside the slow ones, and the memories' only view in both
set fast_libs {}
foreach lib $slow_libs {
  if {[string match *fakeram* $lib]} {
    lappend fast_libs $lib
  } else {
    lappend fast_libs [string map {_SS_ _FF_} $lib]
  }
}

# Open a saved stage at both corners, with constraints and wire values
proc open_corners {name} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $::results_dir/$name.odb
  setup_timing
}

# Print setup at the slow corner, hold at the fast one, and the size
proc report_stage {name} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]
  puts [format "%s: setup at slow wns %.1f ps tns %.1f ps, hold at fast wns %.1f ps tns %.1f ps" \
    $name $setup_wns $setup_tns $hold_wns $hold_tns]
  report_design_area
  set cells 0
  set physical 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} {
      incr physical
    } elseif {![[$inst getMaster] isBlock]} {
      incr cells
    }
  }
  puts "$name: $cells cells, $physical taps and fillers"
}

# Find the clock latency of register clock pins at a corner, midway between early and late
proc clock_arrivals {pins corner} {
  set found {}
  foreach pin $pins {
    set falling [regexp {^(DFFL|SDFL)} [get_property [$pin instance] ref_name]]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    foreach line [split $text \n] {
      if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early rise_late fall_early fall_late]} {
        continue
      }
      if {!$falling && $edge eq "^" && $rise_early ne "---"} {
        lappend found [expr {($rise_early + $rise_late) / 2.0}]
      } elseif {$falling && $edge eq "v" && $fall_early ne "---"} {
        set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
        lappend found [expr {($fall_early + $fall_late) / 2.0 - $half}]
      }
    }
  }
  return $found
}

# Print the least, mean and greatest latency of a group of clock pins at each corner
proc report_latency {label pins} {
  foreach corner {slow fast} {
    set times [clock_arrivals $pins $corner]
    if {[llength $times] == 0} {
      continue
    }
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "latency %-12s %-5s %5d pins: min %6.1f mean %6.1f max %6.1f spread %5.1f ps" \
      $label $corner [llength $times] $least $mean $most [expr {$most - $least}]]
  }
}

# Find the mean latency of a clock's flops at the slow corner
proc mean_latency {clock} {
  set times [clock_arrivals [flop_clock_pins $clock] slow]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Find the clock pins of the flops of a clock, or of those whose names match a pattern
proc flop_clock_pins {clock {patterns *}} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [$pin instance]
    if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [get_full_name $cell]]} {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}

# Print the trees: every flop of each clock, and the capture flops of each lane
proc report_trees {} {
  foreach clock {clk_core clk_ctrl clk_lane0 clk_lane1} {
    report_latency $clock [flop_clock_pins $clock]
  }
  foreach lane {0 1} {
    set capture [list "u_lane${lane}_rx.rise_q*" "u_lane${lane}_rx.fall_q*"]
    report_latency capture$lane [flop_clock_pins clk_lane$lane $capture]
  }
}

# Find a lane's worst setup slack at the slow corner and hold slack at the fast one
proc lane_window {lane} {
  set ports [get_ports lane${lane}_data_i*]
  set setup [find_timing_paths -from $ports -path_delay max -scene slow -group_path_count 1]
  set hold [find_timing_paths -from $ports -path_delay min -scene fast -group_path_count 1]
  return [list [sta::time_sta_ui [$setup slack]] [sta::time_sta_ui [$hold slack]]]
}

# Print each lane's window margins
proc report_lanes {} {
  foreach lane {0 1} {
    lassign [lane_window $lane] setup hold
    puts [format "lane %d window: setup %.1f ps at slow, hold %.1f ps at fast" $lane $setup $hold]
  }
}

# Print how much of each tree's capacitance lies behind clock gates
# Only the part ahead of the gates keeps switching while the block idles.
proc report_gating {} {
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  foreach port {clk_core_i clk_ctrl_i lane0_clk_i lane1_clk_i} {
    set free 0.0
    set gated 0.0
    set gates 0
    set todo [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $todo] > 0} {
      set todo [lassign $todo item]
      lassign $item net behind
      set load [sta::Net_capacitance [get_nets [$net getName]] $scene max]
      if {$behind} {
        set gated [expr {$gated + $load}]
      } else {
        set free [expr {$free + $load}]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend todo [list [[$inst findITerm Y] getNet] $behind]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr gates
          lappend todo [list [[$inst findITerm GCLK] getNet] 1]
        }
      }
    }
    set total [expr {$free + $gated}]
    puts [format "gating %-12s %3d gates, %.0f fF of clock load, %.1f%% behind the gates" \
      $port $gates [expr {$total * 1e15}] [expr {100 * $gated / $total}]]
  }
}

# Buffer each input port that meets logic directly
# Placement buffers only the ports whose nets break a limit, and sign-off
# wants a buffer between every switching port and the logic behind it.
# Timing repair can take such a buffer out again, so routing calls this
# once more after its repairs.
proc buffer_input_ports {} {
  set count 0
  foreach port [all_inputs -no_clocks] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set buffered [expr {[llength $loads] == 1}]
    foreach pin $loads {
      if {![regexp {^(BUF|INV)} [get_property [$pin instance] ref_name]]} {
        set buffered 0
      }
    }
    if {!$buffered && [llength $loads] > 0} {
      insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -net $net \
        -buffer_name input_buffer -net_name input_buffer
      incr count
    }
  }
  return $count
}
