# Clock trees

source [file join [file dirname [info script]] corners.tcl]

open_corners 4_place
set block [ord::get_db_block]
set started [clock seconds]

# Buffer each input port that meets logic directly
set port_buffers [buffer_input_ports]

# Give an output port a buffer of its own where its net also drives another port
# Otherwise the timing model written for the level above times the second
# port through the first port's load (s_axil_wready_o, buffered from
# s_axil_awready_o's net, read 370 ps late at SS).
set output_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set output_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set feeds_port [expr {[llength [$net getBTerms]] > 1}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getBTerms]] > 0} {
        set feeds_port 1
      }
    }
  }
  if {!$feeds_port} {
    continue
  }
  # The port keeps its net, which carries the port's name in the netlist,
  # and the driver and the other loads move to a new one
  set name [string map {[ _ ] _} [$bterm getName]]_buffer
  set buffer [odb::dbInst_create $block $output_buffer $name]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set inner_net [odb::dbNet_create $block ${name}_in]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm Y] connect $net
  incr output_buffers
}
detailed_placement
puts "input ports given a buffer: $port_buffers"
puts "output ports given a buffer of their own: $output_buffers"

# Price clock wires as M5, where the trunks run, rather than the platform's
# average layer
set_wire_rc -clock -layer M5

# Take the memories off the core clock while the tree is built
# They are hung on the register tree afterwards, so that no branch of their
# own can clock them apart from the registers that feed them.
# Each memory remembers the root gate of its group, which drives its clock
# net directly before the tree is built.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend memory_pins [list $pin [[[$pin getNet] getFirstOutput] getInst]]
    $pin disconnect
  }
}
puts "memory clock pins taken off the tree: [llength $memory_pins]"

# Hold the root gates beside the clock pin
# The tree builder would move each gate toward its group's registers and
# leave a long trunk toggling in idle; fixed, the group's tree starts at
# the gate instead.
set root_gates 0
foreach inst [$block getInsts] {
  if {[regexp {^u_root\.g_gate\[\d+\]\.u_gate\.u_icg$} [string map {\\ {}} [$inst getName]]]} {
    $inst setPlacementStatus FIRM
    incr root_gates
  }
}
puts "root gates held at the clock pin: $root_gates"

# Build the trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -max_skew 40 -max_slew 60
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each memory on a buffer of its own beside the nearest leaf of its group
# A leaf of the group drives registers and has only buffers between it and
# the group's root gate. The new buffer shares the leaf's input net, so the
# memory is clocked with the registers that the leaf drives, and a single
# buffer input is all that the branch above takes on.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set drives_registers 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set drives_registers 1
      break
    }
  }
  if {!$drives_registers} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver ne "NULL"} {
    dict lappend leaves [[$driver getInst] getName] $inst
  }
}
set memory_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# With MEMORY_BUFFER_AT_LEAF set, the buffer stands beside the leaf and
# its own output runs to the memory, so that the wire to a distant memory
# loads the memory's clock alone and not the leaf's input net
set memory_buffer_at_leaf [expr {[info exists ::env(MEMORY_BUFFER_AT_LEAF)] && $::env(MEMORY_BUFFER_AT_LEAF) eq "1"}]
foreach item $memory_pins {
  lassign $item pin gate
  set pin_box [$pin getBBox]
  set best {}
  foreach leaf [dict get $leaves [$gate getName]] {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  lassign $best distance leaf
  set net [[$leaf findITerm A] getNet]
  set name [string map {\\ {} [ _ ] _ . _} [[$pin getInst] getName]]_clkbuf
  set buffer [odb::dbInst_create $block $memory_buffer $name]
  if {$memory_buffer_at_leaf} {
    set leaf_box [$leaf getBBox]
    $buffer setLocation [$leaf_box xMax] [$leaf_box yMin]
  } else {
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  }
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $pin connect $output
  puts [format "memory %s beside %s of %s, %.1f um away" [[$pin getInst] getName] [$leaf getName] \
    [$gate getName] [expr {$distance / 1e3}]]
}
detailed_placement
estimate_parasitics -placement

# Even out the core tree around the memories' buffers
repair_clock_tree -max_skew 40
estimate_parasitics -placement

# Bring late registers on port paths back toward their clock's mean arrival
# Port budgets count from the mean arrival at the registers, and sign-off
# holds every register on a port path within 5% of the period of it
# (35 ps), which a register at the end of a long branch can miss. Such a
# register moves to the nearby leaf of the same branch whose arrival lies
# closest to the mean, so that the move does not widen the tree's skew.
set port_reach 15
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_en_i|scan_mode_i|rst_|lane[01]_data_i)} [get_full_name $port]]} {
    lappend port_inputs $port
  }
}
set port_cells {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only] \
               [get_fanin -to [all_outputs] -startpoints_only]] {
  if {[get_property $pin is_port]} {
    continue
  }
  dict set port_cells [get_full_name [$pin instance]] 1
}
puts "registers on port paths: [dict size $port_cells]"

# Find the first cell above a clock net that is not a buffer
proc branch_root {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
}

# Find the arrival at a clock buffer's output at the slow corner, midway between early and late
proc buffer_arrival {inst} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins [string map {\\ {}} [$inst getName]]/Y]}
  if {[regexp -line {^\(\S+ \^\) r (\S+):(\S+)} $text -> early late] && $early ne "---"} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

set branch_leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend branch_leaves [branch_root [[$inst findITerm A] getNet]] $inst
      break
    }
  }
}
set port_search [dbu 40.0]
foreach clock {clk_core clk_ctrl} {
  set mean [mean_latency $clock]
  set moved 0
  foreach pin [flop_clock_pins $clock] {
    set name [get_full_name [$pin instance]]
    if {![dict exists $port_cells $name]} {
      continue
    }
    set arrival [lindex [clock_arrivals [list $pin] slow] 0]
    if {$arrival <= $mean + $port_reach} {
      continue
    }
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
    set root [branch_root [[$leaf findITerm A] getNet]]
    if {![dict exists $branch_leaves $root]} {
      continue
    }
    set box [$inst getBBox]
    set best {}
    foreach candidate [dict get $branch_leaves $root] {
      set candidate_box [$candidate getBBox]
      if {$candidate eq $leaf || abs([$candidate_box xCenter] - [$box xCenter]) + abs([$candidate_box yCenter] - [$box yCenter]) > $port_search} {
        continue
      }
      set candidate_arrival [buffer_arrival $candidate]
      if {$candidate_arrival eq {}} {
        continue
      }
      set error [expr {abs($candidate_arrival - ($mean - 5))}]
      if {$best eq {} || $error < [lindex $best 0]} {
        set best [list $error $candidate $candidate_arrival]
      }
    }
    if {$best eq {} || [lindex $best 2] > $arrival - 10} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect [[[lindex $best 1] findITerm Y] getNet]
    incr moved
  }
  estimate_parasitics -placement
  puts [format "%s port registers moved to nearer leaves: %d, mean %.1f ps at the slow corner" \
    $clock $moved [mean_latency $clock]]
}

# Shorten each lane tree to its capture flops
# The lane tree is balanced over all of the lane's registers, so the capture
# flops beside the pins wait for the FIFO entries behind their gates. Their
# leaf buffers move up the tree one level at a time until the capture flops
# are clocked within the insertion limit, with room left for routing.
set capture_target 130
foreach lane {0 1} {
  set capture [list "u_lane${lane}_rx.rise_q*" "u_lane${lane}_rx.fall_q*"]
  set pins [flop_clock_pins clk_lane$lane $capture]
  set levels 0
  while {1} {
    set times [clock_arrivals $pins slow]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$mean <= $capture_target} {
      break
    }
    set leaves {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match SDF* [[$inst getMaster] getName]] \
          && ([string match "u_lane${lane}_rx.rise_q*" $name] || [string match "u_lane${lane}_rx.fall_q*" $name])} {
        set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
        if {[lsearch -exact $leaves $leaf] < 0} {
          lappend leaves $leaf
        }
      }
    }
    set moved 0
    foreach leaf $leaves {
      set parent [[[$leaf findITerm A] getNet] getFirstOutput]
      if {$parent eq "NULL"} {
        continue
      }
      set input [$leaf findITerm A]
      $input disconnect
      $input connect [[[$parent getInst] findITerm A] getNet]
      incr moved
    }
    if {$moved == 0} {
      break
    }
    incr levels
    estimate_parasitics -placement
  }
  puts [format "lane %d capture flops raised %d levels, %.1f ps at the slow corner" $lane $levels $mean]
}

# Pad the control tree to the core tree's insertion
# The control clock is the core clock divided by two at chip level and
# edge-aligned with it at the pins, so both trees must reach their registers
# together. The padding is a chain of buffers ahead of the control tree.
set core_mean [mean_latency clk_core]
set pad_net [[$block findBTerm clk_ctrl_i] getNet]
set pad_box [[$block findBTerm clk_ctrl_i] getBBox]
set pad_x [expr {[$pad_box xCenter] / 1e3}]
set pad_y [expr {[$pad_box yCenter] / 1e3 - 4}]
set pad_count 0
set gap [expr {$core_mean - [mean_latency clk_ctrl]}]
set stage 0
while {$gap > $stage / 2} {
  set pad [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$pad_net getName]] \
    -location [list $pad_x $pad_y] -buffer_name clk_ctrl_pad -net_name clk_ctrl_pad]
  set_dont_touch $pad
  incr pad_count
  estimate_parasitics -placement
  set last_gap $gap
  set gap [expr {$core_mean - [mean_latency clk_ctrl]}]
  set stage [expr {$last_gap - $gap}]
}
puts [format "control tree padded by %d buffers, %.1f ps from the core tree at the slow corner" $pad_count $gap]

# Delay each lane data input to match the lane tree
# The window is given at the pins and the capture flops are clocked behind
# the lane tree, so without a matching delay on the data nearly all of the
# margin lies on the setup side. Each round adds one buffer to every bit of
# the lane while that moves the two margins closer together.
foreach lane {0 1} {
  lassign [lane_window $lane] setup hold
  puts [format "lane %d before matching: setup %.1f ps at slow, hold %.1f ps at fast" $lane $setup $hold]
  set stages 0
  set step 0
  while {$setup - $hold > $step} {
    foreach port [get_ports lane${lane}_data_i*] {
      set net [get_nets -of_objects $port]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net \
        -buffer_name lane${lane}_delay -net_name lane${lane}_delay
    }
    incr stages
    estimate_parasitics -placement
    set last [list $setup $hold]
    lassign [lane_window $lane] setup hold
    set step [expr {([lindex $last 0] - $setup) + ($hold - [lindex $last 1])}]
  }
  puts [format "lane %d after %d stages: setup %.1f ps at slow, hold %.1f ps at fast" $lane $stages $setup $hold]

  # Keep later repairs off the matched paths, cells and nets alike
  foreach port [get_ports lane${lane}_data_i*] {
    set net [get_nets -of_objects $port]
    while {$net ne ""} {
      set_dont_touch $net
      set next ""
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [$pin instance]
        if {[string match BUF* [get_property $cell ref_name]]} {
          set_dont_touch $cell
          set next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
      set net $next
    }
  }
}

# Give every output port whose net also drives logic inside the block a
# buffer of its own
# The timing model written for the level above times the block at each
# output's largest load, so logic on a port's net is timed through that
# load. The stream registers feed their own outputs back into their hold
# muxes, and the setup of pb_ready_i into them read 5.4 ps worse in the
# 1.5 GHz grade's slow view than in its layout (run 35). Behind its buffer
# the register sees only the buffer's input, whatever the load outside.
# The buffers go in after the trees, which they would otherwise reshape:
# given before them, both grades' core skew at SS rose to 69 ps (run 35).
set late_output_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set inner_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr inner_loads
    }
  }
  if {$inner_loads == 0} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]_buffer
  set buffer [odb::dbInst_create $block $output_buffer $name]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set inner_net [odb::dbNet_create $block ${name}_in]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm Y] connect $net
  incr late_output_buffers
}
detailed_placement
puts "output ports given a buffer of their own after the trees: $late_output_buffers"

# Read the constraints again, now that port budgets can follow the trees
set ::clock_tree_built 1
if {[info exists ::env(SDC_FILE)]} {
  read_sdc $::env(SDC_FILE)
} else {
  read_sdc $repo_dir/constraints/ufr_flow.sdc
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage tree

# Repair setup at the slow corner, give SLVT to the paths that still need
# it where the grade's settings allow (vt_swap.tcl), and repair hold at the
# fast one
repair_timing -setup -setup_margin 5
slvt_swap cts 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_stage cts
report_trees
report_lanes
report_gating
report_checks -path_delay max -scenes slow -group_path_count 3 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -format end -digits 1
puts "cts: [expr {[clock seconds] - $started}] s"

save_stage 5_cts
