# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Chains in scan port order: the core domain first, then control and lanes
set chain_plan [list clk_core_i $core_chains clk_ctrl_i 1 lane0_clk_i 1 lane1_clk_i 1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {6 * $row_height}]

# Collect the scan flops of each domain with their placed centres
array set domain_flops {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_domain]
  if {$property eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend domain_flops([$property getValue]) [list $inst $x $y]
}
foreach domain [array names domain_flops] {
  if {![dict exists $chain_plan $domain]} {
    puts "error: scan domain $domain has no chains planned"
    exit 1
  }
}

# Order flops in bands of rows, alternating direction, from south to north
proc serpentine {flops} {
  global band_height
  if {[llength $flops] == 0} {
    return {}
  }
  set bottom [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 2}]]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {($y - $bottom) / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap key $keyed {lindex $key 2}]
}

# Cut a domain into vertical strips of equal count, each walked up its
# west half and down its east half, so both ends sit near the south edge
proc strip_chains {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set chains {}
  set start 0
  for {set strip 0} {$strip < $count} {incr strip} {
    set end [expr {($strip + 1) * $total / $count}]
    set members [lrange $flops $start [expr {$end - 1}]]
    set half [expr {([llength $members] + 1) / 2}]
    set up [serpentine [lrange $members 0 [expr {$half - 1}]]]
    set down [lreverse [serpentine [lrange $members $half end]]]
    lappend chains [concat $up $down]
    set start $end
  }
  return $chains
}

# Build every chain, falling-edge flops at the head
set chains {}
set chain_domain {}
dict for {domain count} $chain_plan {
  if {![info exists domain_flops($domain)]} {
    puts "error: scan domain $domain has no flops"
    exit 1
  }
  set falling {}
  set rising {}
  foreach flop $domain_flops($domain) {
    if {[string match SDFL* [[[lindex $flop 0] getMaster] getName]]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  if {$count == 1} {
    set strips [list [concat [serpentine $falling] [serpentine $rising]]]
  } elseif {[llength $falling] == 0} {
    set strips [strip_chains $rising $count]
  } else {
    puts "error: $domain has falling-edge flops and several chains"
    exit 1
  }
  foreach strip $strips {
    lappend chains $strip
    lappend chain_domain $domain
  }
}

# Keep a synchronizer's first stage off the end of a chain, because its
# input is asynchronous and the crossing check fails on a chain that ends
# there. The last flop that is not one moves to the end.
proc synchronizer_stage {flop} {
  return [string match *.stage1_q* [[lindex $flop 0] getName]]
}
set moved 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  if {![synchronizer_stage [lindex $flops end]]} {
    continue
  }
  for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
    if {![synchronizer_stage [lindex $flops $index]]} {
      break
    }
  }
  if {$index < 0} {
    puts "error: chain $chain holds only synchronizer first stages"
    exit 1
  }
  set flop [lindex $flops $index]
  set flops [lreplace $flops $index $index]
  lappend flops $flop
  lset chains $chain $flops
  incr moved
}
puts "scan stitch: $moved chain ends moved off synchronizer first stages"

# Find the net on a flop output, making one for an unused output
proc output_net {inst name} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Connect each chain from scan_in_i to scan_out_o, QN to SI
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set removed {}
set description {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in_i\[$chain\]"] getNet]
  set wire 0
  set last_x {}
  set names {}
  foreach flop $flops {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst scan_${chain}_[llength $names]]
    if {$last_x ne {}} {
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
    lappend names [$inst getName]
  }

  # Replace the tie-low of the scan output with a buffer from the last flop
  set out_net [[$block findBTerm "scan_out_o\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
    }
  }
  set last_inst [lindex $flops end 0]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation {*}[$last_inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  # Report the chain
  set length [llength $flops]
  set falling 0
  foreach flop $flops {
    if {[string match SDFL* [[[lindex $flop 0] getMaster] getName]]} {
      incr falling
    }
  }
  set first [lindex $names 0]
  set last [lindex $names end]
  set domain [lindex $chain_domain $chain]
  puts [format "scan chain %2d: %-11s %5d flops, %2d falling-edge, %6.0f um between flops" \
    $chain $domain $length $falling [expr {$wire / 1000.0}]]
  lappend description [list $chain $domain $length $falling [expr {$length % 2}] $first $last $names]
}
global_connect
puts "scan stitch: removed the tie drivers of scan_out_o: [llength $removed] cells"

# Write the chain description
set file [open $results_dir/scan_chains.txt w]
puts $file "# Scan chains of ufr, stitched after global placement"
puts $file "# chain N domain CLOCK length FLOPS falling FLOPS inverted 0|1 first NAME last NAME"
puts $file "# The falling-edge flops of a chain sit at its head. Each flop passes QN to"
puts $file "# the SI of the next, so scan_out_o\[N\] shows the scan_in_i\[N\] bit"
puts $file "# inverted when the length is odd. The flops follow in shift order, from"
puts $file "# the scan_in_i side."
foreach chain $description {
  lassign $chain number domain length falling inverted first last names
  puts $file ""
  puts $file "chain $number domain $domain length $length falling $falling inverted $inverted first $first last $last"
  foreach name $names {
    puts $file "  $name"
  }
}
close $file
puts "wrote $results_dir/scan_chains.txt"
