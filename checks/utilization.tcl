# Core utilization

source [file join [file dirname [info script]] common.tcl]

set def_file [setting LAYOUT_DEF [file join $repo_dir build pnr final.def]]
set netlist [setting SYNTH_NETLIST [file join $repo_dir build syn ufr.v]]

# Target of the specification, with the floorplan check's tolerance
set start_target 0.63
set start_tolerance 0.01

puts "reading $def_file"
if {![file exists $def_file]} {
  result 0 "layout present" $def_file
  finish utilization $def_file
}
read_lefs
read_def $def_file
set db [ord::get_db]
set block [ord::get_db_block]

# Sum cells, taps, filler and macros
set areas [dict create cells 0.0 taps 0.0 filler 0.0 macros 0.0]
set counts [dict create cells 0 taps 0 filler 0 macros 0]
set bounds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  switch -- [$master getType] {
    BLOCK        { set kind macros }
    CORE_WELLTAP { set kind taps }
    CORE_SPACER  { set kind filler }
    default      { set kind [expr {[string match FILLER* [$master getName]] ? "filler" : "cells"}] }
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
  if {$kind eq "macros"} {
    set box [$inst getBBox]
    lappend bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Take the core as the bounds of rows and macros, as the floorplan check does
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core_width [expr {([tcl::mathfunc::max {*}[lmap box $bounds {lindex $box 2}]] \
  - [tcl::mathfunc::min {*}[lmap box $bounds {lindex $box 0}]]) / 1e3}]
set core_height [expr {([tcl::mathfunc::max {*}[lmap box $bounds {lindex $box 3}]] \
  - [tcl::mathfunc::min {*}[lmap box $bounds {lindex $box 1}]]) / 1e3}]
set core_area [expr {$core_width * $core_height}]
puts [format "core %.2f x %.2f um, %.0f um2" $core_width $core_height $core_area]
dict for {kind area} $areas {
  puts [format "  %-7s %7d instances %9.1f um2" $kind [dict get $counts $kind] $area]
}

set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {$used / $core_area}]
figure utilization_pct [format %.1f [expr {100 * $utilization}]]
figure core_area_um2 [format %.0f $core_area]
figure cell_area_um2 [format %.0f [dict get $areas cells]]
puts [format "utilization: %.1f%% of the core (cells, taps and macros)" [expr {100 * $utilization}]]
result [expr {$utilization <= 1.0}] "cells, taps and macros fit the core" [format "%.1f%%" [expr {100 * $utilization}]]

# Starting utilization: the synthesized cells, each flop at the size of its
# scan twin, with this layout's taps and macros over this layout's core
puts "reading $netlist"
if {![file exists $netlist]} {
  result 0 "synthesized netlist present" $netlist
  finish utilization $def_file
}
set in [open $netlist]
set text [read $in]
close $in
set synthesized 0.0
set missing {}
foreach {line master_name} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(} $text] {
  if {$master_name in {module input output inout wire assign}} {
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    lappend missing $master_name
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  set width [$master getWidth]
  foreach {plain twin} $scan_twins {
    if {[regsub "^${plain}x" $master_name "${twin}x" twin_name]} {
      set width [[$db findMaster $twin_name] getWidth]
    }
  }
  set synthesized [expr {$synthesized + $width * [$master getHeight] / 1e6}]
}
result [expr {[llength $missing] == 0}] "every synthesized cell has a view" [lrange [lsort -unique $missing] 0 3]
set start [expr {($synthesized + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]
figure start_utilization_pct [format %.1f [expr {100 * $start}]]
result [expr {abs($start - $start_target) <= $start_tolerance}] "starting utilization" \
  [format "%.1f%% (%.0f um2 synthesized), target %.0f%% +- %.0f" [expr {100 * $start}] $synthesized \
    [expr {100 * $start_target}] [expr {100 * $start_tolerance}]]

finish utilization $def_file
