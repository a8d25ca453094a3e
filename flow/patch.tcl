# Functional patch on the routed base

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] changes.tcl]

# Remove the last result, so that a failed run leaves no stale database for the next stage
file delete -force $results_dir/6_patch.odb $results_dir/6_patch_failed.odb \
  $results_dir/6_patch_drc.rpt $results_dir/6_patch_changes.rpt
set started [clock seconds]

# Open the base at both corners, as the stages before did
set base_db $::env(BASE_DB)
set patch_netlist $::env(PATCH_NETLIST)
set ::clock_tree_built 1
define_corners slow fast
foreach lib $::slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $::fast_libs {
  read_liberty -corner fast $lib
}
read_db $base_db
setup_timing
set block [ord::get_db_block]
puts "patch: base $base_db, patch netlist $patch_netlist"

# Find the pin of a register by its name
proc register_pin {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "error: no register $name in the base"
    exit 1
  }
  return [$inst findITerm $pin]
}

# Connect each patch input to a base net, and each patch output to the pin it must drive
# The old next state of the cause register comes in on its D net, and the
# other inputs are the inverted outputs of the registers that feed the block
# decoder. The inverted outputs avoid new inverters at the registers.
set inputs [dict create]
set outputs [dict create]
for {set bit 0} {$bit < 3} {incr bit} {
  set d_pin [register_pin "u_block_dec.s1_cause_o\[$bit\]\$_DFF_P_" D]
  dict set inputs "cause_i\[$bit\]" [$d_pin getNet]
  dict set outputs "cause_o\[$bit\]" $d_pin
}
dict set inputs valid_ni [[register_pin {u_lane_arb.valid_q$_DFF_P_} QN] getNet]
dict set inputs abort_ni [[register_pin {u_lane_arb.abort_q$_DFF_P_} QN] getNet]
dict set inputs cw_start_ni [[register_pin {u_lane_arb.flags_q[2]$_DFF_P_} QN] getNet]
for {set bit 0} {$bit < 3} {incr bit} {
  dict set inputs "port_ni\[$bit\]" [[register_pin "u_lane_arb.port_q\[$bit\]\$_DFF_P_" QN] getNet]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set inputs "header_ni\[$bit\]" [[register_pin "u_lane_arb.flags_q\[$bit\]\$_DFF_P_" QN] getNet]
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set inputs "type_ni\[$bit\]" [[register_pin "u_lane_arb.payload_q\[$bit\]\$_DFF_P_" QN] getNet]
}
for {set port 0} {$port < 8} {incr port} {
  dict set inputs "aligned_ni\[$port\]" \
    [[register_pin "u_block_dec.g_port\[$port\].aligned_q\$_DFFE_PP_" QN] getNet]
  for {set bit 0} {$bit < 5} {incr bit} {
    dict set inputs "index_ni\[[expr {5 * $port + $bit}]\]" \
      [[register_pin "u_block_dec.g_port\[$port\].index_q\[$bit\]\$_DFFE_PP_" QN] getNet]
  }
}
dict for {port net} $inputs {
  if {$net eq "NULL"} {
    puts "error: the patch input $port has no net in the base"
    exit 1
  }
}

# Read the cells of the patch netlist, each as master, name and pin connections
set channel [open $patch_netlist]
set text [read $channel]
close $channel
if {[regexp {\massign\M} $text]} {
  puts "error: the patch netlist has assignments, which this stage does not place"
  exit 1
}
set patch_cells {}
foreach {-> master name pins} [regexp -all -inline {\n\s*(\w+)\s+(\\?\S+)\s*\(((?:\s*\.\w+\([^()]*\),?)+)\s*\);} $text] {
  set connections {}
  foreach {-> pin signal} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    lappend connections $pin [string trim $signal]
  }
  lappend patch_cells [list $master [string trimleft $name \\_] $connections]
}
puts "patch: [llength $patch_cells] cells in the patch netlist"

# Keep the state of the base for the change report
set original [snapshot]
set original_wires [wiring]
set original_status [dict create]
foreach inst [$block getInsts] {
  dict set original_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# Create the patch cells and their own nets
# A patch signal that is neither an input nor an output is a net of its own,
# named after the patch wire.
set created {}
set patch_nets [dict create]
foreach cell $patch_cells {
  lassign $cell master_name name connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    puts "error: no master $master_name for the patch cell $name"
    exit 1
  }
  set inst [odb::dbInst_create $block $master eco_cause_$name]
  lappend created $inst
  foreach {pin signal} $connections {
    if {[dict exists $inputs $signal]} {
      set net [dict get $inputs $signal]
    } else {
      if {![dict exists $patch_nets $signal]} {
        regsub -all {[^A-Za-z0-9]+} $signal _ net_name
        dict set patch_nets $signal [odb::dbNet_create $block eco_cause_[string trim $net_name _]]
      }
      set net [dict get $patch_nets $signal]
    }
    [$inst findITerm $pin] connect $net
  }
}

# Move each cause register's D pin onto the patch output
dict for {signal d_pin} $outputs {
  if {![dict exists $patch_nets $signal]} {
    puts "error: no patch cell drives $signal"
    exit 1
  }
  $d_pin disconnect
  $d_pin connect [dict get $patch_nets $signal]
}
global_connect

# Place each patch cell at the mean of the pins it connects, in a few rounds
# The base pins stay where they are, and each round moves a patch cell to
# the mean of the base pins and patch cells on its nets.
set position [dict create]
set anchors [dict create]
foreach inst $created {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set base_pin [expr {[lsearch -exact $created [$other getInst]] < 0}]
      if {$base_pin && ([$other isOutputSignal] || [string match eco_cause_* [$net getName]])} {
        lappend points [$other getAvgXY]
      }
    }
  }
  dict set anchors $inst $points
}
set core [$block getCoreArea]
set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $created {
  dict set position $inst $center
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $created {
    set points [dict get $anchors $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [lsearch -exact $created $neighbour] >= 0} {
          lappend points [list 1 {*}[dict get $position $neighbour]]
        }
      }
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 1]}]
      set y [expr {$y + [lindex $point 2]}]
    }
    if {[llength $points] > 0} {
      dict set position $inst [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
    }
  }
}
foreach inst $created {
  $inst setLocation {*}[dict get $position $inst]
  $inst setPlacementStatus PLACED
}

# Legalize the patch cells into free sites, with every base cell locked
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $created $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $original_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Take the wires off every net that the patch touches, and route them again
set touched [dict create]
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set unwired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "patch: wires taken off $unwired of the [dict size $touched] nets that the patch touches"
global_route -end_incremental

# Hold the wires of every other net as special wires while the router works
# The detailed router rips up neighbouring wires to make room, and it leaves
# special wiring alone. Each held wire is taken off its net and put back
# unchanged afterwards.
proc hold_wires {touched} {
  set held [dict create]
  set shape [odb::dbShape]
  set shapes 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        odb::dbSBox_create $special [$shape getTechVia] {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $net $wire $special]
  }
  puts "patch: wires of [dict size $held] other nets held, $shapes shapes"
  return $held
}

# Put the held wires back
proc release_wires {held} {
  dict for {name entry} $held {
    lassign $entry net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }
}

# List the patch cells with a signal pin that the router cannot reach
proc shut_in {cells} {
  set found {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$iterm getPrefAccessPoints]] == 0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Read the markers of a router report, each as its nets and the centre of its box
proc marker_places {file} {
  set places {}
  if {![file exists $file]} {
    return $places
  }
  set channel [open $file]
  set nets {}
  foreach line [split [read $channel] \n] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      set nets [regsub -all {net:} [string trim $sources] {}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend places [list $nets [dbu [expr {($x1 + $x2) / 2}]] [dbu [expr {($y1 + $y2) / 2}]]]
    }
  }
  close $channel
  return $places
}

# Find the patch cell on a set of nets that lies nearest to a point
proc nearest_patch_cell {cells nets x y} {
  set best {}
  set best_distance {}
  foreach inst $cells {
    set on_nets 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $nets} {
        set on_nets 1
      }
    }
    if {!$on_nets} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Move patch cells by a number of rows, legalize them with every other cell locked, and route their nets again
proc move_patch_cells {cells rows row_height touched} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $rows * $row_height}]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
}

# Route the touched nets with the others held, moving a patch cell whose pins
# are shut in or that the router cannot clear
# The steps take such a cell 2 rows up, then 2 down, 4 up and so on from
# where it was legalized first.
set held [hold_wires $touched]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set offsets {2 -4 6 -8 10 -12 14 -16}
set moves 0
while {1} {
  catch {pin_access}
  set blocked [shut_in $created]
  set reason "pins shut in"
  if {[llength $blocked] == 0} {
    detailed_route -output_drc $results_dir/6_patch_drc.rpt -verbose 1
    set reason "router markers"
    foreach place [marker_places $results_dir/6_patch_drc.rpt] {
      lassign $place nets x y
      set inst [nearest_patch_cell $created $nets $x $y]
      if {$inst ne {} && [lsearch -exact $blocked $inst] < 0} {
        lappend blocked $inst
      }
    }
  }
  if {[llength $blocked] == 0 || $moves >= [llength $offsets]} {
    break
  }
  set names {}
  foreach inst $blocked {
    lappend names [$inst getName]
  }
  puts "patch: $reason at [join $names {, }], moving them [lindex $offsets $moves] rows"
  move_patch_cells $blocked [lindex $offsets $moves] $row_height $touched
  incr moves
}
release_wires $held
puts "patch: $moves rounds of moves"
set markers [router_markers $results_dir/6_patch_drc.rpt]
puts "router violations: $markers"
puts "antenna violations on the routed wires: [check_antennas]"

# Sort every change into the expected and the others
# The patch may add its own cells, move the D pins of the cause registers,
# and rewire the nets it touches. Anything else fails the stage.
set failed 0
set found [changes $original [snapshot]]
set counts [dict create added 0 removed 0 resized 0 moved 0 reconnected 0]
set channel [open $results_dir/6_patch_changes.rpt w]
puts $channel [format "%-12s %-50s %-24s %s" change cell master detail]
foreach change [lsort -index 1 $found] {
  lassign $change kind name was now
  dict incr counts $kind
  set expected 0
  set detail ""
  if {$kind eq "added" && [string match eco_cause_* $name]} {
    set expected 1
    lassign [lindex $now 1] x y
    set detail [format "at (%.3f %.3f) um" [expr {$x / 1e3}] [expr {$y / 1e3}]]
  } elseif {$kind eq "reconnected"
            && [regexp {^u_block_dec\.s1_cause_o\[[0-2]\]\$_DFF_P_$} [string map {\\ {}} $name]]} {
    set pins_before [lindex $was 3]
    set pins_after [lindex $now 3]
    set expected 1
    dict for {pin net} $pins_before {
      if {$pin ne "D" && (![dict exists $pins_after $pin] || [dict get $pins_after $pin] ne $net)} {
        set expected 0
      }
    }
    set detail "D from [dict get $pins_before D] to [dict get $pins_after D]"
  }
  if {!$expected} {
    set failed 1
    puts "error: the patch $kind the base cell $name"
  }
  puts $channel [format "%-12s %-50s %-24s %s" $kind [string map {\\ {}} $name] \
    [lindex [expr {$now eq {} ? $was : $now}] 0] $detail]
}

# Compare the wiring of every net with the base
set rerouted {}
set wires [wiring]
dict for {name signature} $wires {
  if {![dict exists $original_wires $name] || [dict get $original_wires $name] ne $signature} {
    lappend rerouted $name
  }
}
dict for {name signature} $original_wires {
  if {![dict exists $wires $name]} {
    lappend rerouted $name
  }
}
set others {}
foreach name $rerouted {
  if {![dict exists $touched $name]} {
    lappend others $name
  }
}
puts $channel ""
puts $channel "nets rerouted: [llength $rerouted], of which the patch touches [expr {[llength $rerouted] - [llength $others]}]"
foreach name [lsort $rerouted] {
  puts $channel [format "  %-40s %s" $name [expr {[dict exists $touched $name] ? "patched" : "router"}]]
}
close $channel
puts "patch: [dict get $counts added] cells added, [dict get $counts removed] removed,\
  [dict get $counts resized] resized, [dict get $counts moved] moved, [dict get $counts reconnected] reconnected"
puts "patch: [llength $rerouted] nets rerouted, [llength $others] of them not touched by the patch"
puts "wrote $results_dir/6_patch_changes.rpt"

# Fail on router markers, and on any net whose wiring changed but that the patch does not touch
if {$markers > 0} {
  puts "error: $markers router markers left after the patch, in 6_patch_drc.rpt"
  set failed 1
}
if {[llength $others] > 0} {
  puts "error: the router changed [llength $others] nets that the patch does not touch: [lrange [lsort $others] 0 9]"
  set failed 1
}
puts "patch: [expr {[clock seconds] - $started}] s"
if {$failed} {
  write_db $results_dir/6_patch_failed.odb
  puts "kept the failed result as $results_dir/6_patch_failed.odb"
  exit 1
}
save_stage 6_patch
