# Core registers behind extra clock buffers

source [file join [file dirname [info script]] .. .. .. checks common.tcl]

set def_file [setting LAYOUT_DEF [file join $repo_dir build pnr final.def]]
set bad_def $::env(BAD_DEF)

read_lefs
read_def $def_file
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

# Put a chain of delay cells in front of one clock pin, beside the register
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

# Delay the block decoder's MPCP time registers, which the core clock drives
set inserted 0
set delayed 0
foreach inst [$block getInsts] {
  if {![string match {u_block_dec.time_q*} [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [clock_root [$clock_pin getNet]] ne "clk_core_i"} {
    continue
  }
  delay_clock $inst 4
  incr delayed
}
puts "put $inserted delay cells in front of $delayed core registers"
if {$delayed == 0} {
  error "no registers of u_block_dec.time_q found"
}
write_def $bad_def
puts "wrote $bad_def"
