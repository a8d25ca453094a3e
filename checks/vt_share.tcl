# Threshold voltage share

source [file join [file dirname [info script]] common.tcl]

set netlist [setting LAYOUT_NETLIST [file join $repo_dir build pnr final.v]]

# Target of the specification
set slvt_limit 0.25

puts "reading $netlist"
if {![file exists $netlist]} {
  result 0 "netlist present" $netlist
  finish vt_share $netlist
}
read_lefs
read_verilog $netlist
suppress_message ORD 2011
link_design ufr

# Count standard cells by flavour, leaving out macros and cells without logic
set counts [dict create LVT 0 RVT 0 SLVT 0]
set physical 0
set other {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  switch -glob -- $name {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
    default        { lappend other $name }
  }
}
set total [expr {[tcl::mathop::+ {*}[dict values $counts]] + [llength $other]}]
puts "cells: $total with logic, $physical without"
dict for {flavour count} $counts {
  puts [format "  %-4s %6d  %5.1f%%" $flavour $count [expr {$total > 0 ? 100.0 * $count / $total : 0}]]
}
result [expr {[llength $other] == 0}] "every cell of a known flavour" [lrange [lsort -unique $other] 0 3]

set share [expr {$total > 0 ? double([dict get $counts SLVT]) / $total : 1.0}]
figure slvt_share_pct [format %.1f [expr {100 * $share}]]
figure lvt_share_pct [format %.1f [expr {$total > 0 ? 100.0 * [dict get $counts LVT] / $total : 0}]]
result [expr {$total > 0 && $share <= $slvt_limit}] "SLVT share" \
  [format "%.1f%%, at most %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]

finish vt_share $netlist
