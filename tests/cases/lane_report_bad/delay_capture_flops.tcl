# Lane 0 capture flops behind extra clock buffers

source [file join [file dirname [info script]] .. .. .. checks common.tcl]

set def_file [setting LAYOUT_DEF [file join $repo_dir build pnr final.def]]
set bad_def $::env(BAD_DEF)

read_lefs
read_def $def_file
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

# Put a chain of delay cells in front of one clock pin, beside the flop
proc delay_clock {inst count} {
  global block delay_master
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  lassign [$inst getLocation] x y
  $pin disconnect
  for {set step 0} {$step < $count} {incr step} {
    set name delay_[incr ::inserted]
    set cell [odb::dbInst_create $block $delay_master $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_out]
    [$cell findITerm Y] connect $net
  }
  $pin connect $net
}

# Follow each data pin of lane 0 through buffers and delay cells to the flops it feeds
set flops {}
foreach bterm [$block getBTerms] {
  if {![string match {lane0_data_i*} [$bterm getName]]} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  while {[llength $loads] > 0} {
    set loads [lassign $loads iterm]
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name] && [$iterm isInputSignal]} {
      lappend loads {*}[[[$inst findITerm Y] getNet] getITerms]
    } elseif {[regexp {^S?DFF|^SDF} $master_name] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops [list [$inst getName] $inst]
    }
  }
}

# Delay every second one
set inserted 0
set index 0
foreach pair [lsort -index 0 $flops] {
  if {[incr index] % 2 == 0} {
    delay_clock [lindex $pair 1] 2
  }
}
puts "put $inserted delay cells in front of [expr {$index / 2}] of $index lane 0 capture flops"
write_def $bad_def
puts "wrote $bad_def"
