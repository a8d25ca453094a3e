# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Collect the flops, refusing any that has no scan twin of the same polarity
set scan_enable [[$block findBTerm scan_en_i] getNet]
set flops {}
set refused {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set twin_name {}
  foreach {plain twin} $scan_twins {
    if {[regsub "^${plain}x" $name "${twin}x" twin_name]} {
      break
    }
    set twin_name {}
  }
  if {$twin_name ne {}} {
    lappend flops [list [$inst getName] $twin_name]
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend refused "[$inst getName] ($name)"
  }
}
if {[llength $refused] > 0} {
  puts "error: [llength $refused] registers have no scan twin:"
  foreach line [lrange $refused 0 19] {
    puts "  $line"
  }
  exit 1
}
puts "swapping [llength $flops] flops"

# Replace each flop by its twin under the same name, with SE on the scan enable
foreach flop $flops {
  lassign $flop name twin_name
  set inst [$block findInst $name]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
global_connect

# Tag each scan flop with its clock domain for the stitching
array set domain_size {}
foreach flop $flops {
  set scan_flop [$block findInst [lindex $flop 0]]
  set domain [clock_root [[$scan_flop findITerm CLK] getNet]]
  odb::dbStringProperty_create $scan_flop scan_domain $domain
  incr domain_size($domain)
}
foreach domain [lsort [array names domain_size]] {
  puts "scan domain $domain: $domain_size($domain) flops"
}
if {[info exists domain_size(none)]} {
  puts "error: $domain_size(none) flops have no clock port behind them"
  exit 1
}
if {[info exists domain_size(clk_core_i)]} {
  puts "core chains: $core_chains of about [expr {($domain_size(clk_core_i) + $core_chains - 1) / $core_chains}] flops"
}

save_stage 3_scan 1
