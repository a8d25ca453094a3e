# SLVT on the cells of the paths that need it
#
# The layout keeps SLVT out of sizing and buffering (dont_use in
# common.tcl). This rule then gives SLVT to a cell only where a path still
# needs it, when SLVT_SWAP is set:
#
# 1. The path is timed by the sign-off in functional mode and misses the
#    margin at the slow corner after sizing and buffering. Paths from the
#    shift enable, which the flow times only so that it gets buffered, are
#    left out.
# 2. The cell is a combinational cell or a buffer of the path's data part:
#    no register, clock gate, clock tree cell, memory or dont_touch cell.
# 3. Neither the register that launches the path nor the one that captures
#    it is clocked while the block idles, that is, reached from a clock port
#    through buffers alone, with no clock gate between. The lane and control
#    domains, the root gates' enable registers and every other register
#    ahead of the gates are clocked in idle, so no path of theirs gets SLVT.
#    A path from an input port counts by its capture register alone.
# 4. The cell has an SLVT twin of the same function and size. The cell keeps
#    its place and pins; only its threshold flavor changes.
#
# Each round takes the failing endpoints at the slow corner, worst first,
# swaps every eligible LVT or RVT cell on the worst path into each, and
# times again, until no failing path has a cell left to swap.

# Find the registers that are clocked while the block idles
proc idle_clocked_registers {} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach port {clk_core_i clk_ctrl_i lane0_clk_i lane1_clk_i} {
    set todo [list [[$block findBTerm $port] getNet]]
    while {[llength $todo] > 0} {
      set todo [lassign $todo net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        } elseif {![string match ICG* $master]} {
          dict set free [$inst getName] 1
        }
      }
    }
  }
  return $free
}

# Find the SLVT twin of a master, or NULL
proc slvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_[LR]$} $master_name {_ASAP7_75t_SL} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

# Swap the eligible cells of the failing paths into SLVT, round by round
proc slvt_swap {label margin {rounds 20} {paths_per_round 2000}} {
  if {![info exists ::env(SLVT_SWAP)] || $::env(SLVT_SWAP) ne "1"} {
    return 0
  }
  set block [ord::get_db_block]
  set free [idle_clocked_registers]
  set swapped 0
  set skipped_idle [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    set seen [dict create]
    foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count $paths_per_round \
        -endpoint_path_count 1 -slack_max $margin] {
      set path [$path_end path]
      set pins [$path pins]
      set start [lindex $pins end]
      set end [lindex $pins 0]
      set start_name [get_full_name $start]
      if {$start_name eq "scan_en_i"} {
        continue
      }
      # The path's pins run from the endpoint back to the clock source; the
      # data part ends at the launching register's output
      set launch {}
      set data_insts {}
      foreach pin [lrange $pins 1 end] {
        if {[get_property $pin is_port]} {
          break
        }
        set inst [$block findInst [get_full_name [$pin instance]]]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]]} {
          set launch [$inst getName]
          break
        }
        if {[get_property $pin direction] eq "output"} {
          lappend data_insts $inst
        }
      }
      set capture [[$block findInst [get_full_name [$end instance]]] getName]
      if {[dict exists $free $capture] || ($launch ne {} && [dict exists $free $launch])} {
        dict set skipped_idle [get_full_name $end] 1
        continue
      }
      foreach inst $data_insts {
        set name [$inst getName]
        if {[dict exists $seen $name] || [$inst isDoNotTouch]} {
          continue
        }
        dict set seen $name 1
        set twin [slvt_twin [[$inst getMaster] getName]]
        if {$twin ne "NULL"} {
          $inst swapMaster $twin
          incr changed
        }
      }
    }
    incr swapped $changed
    if {$changed == 0} {
      break
    }
  }
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master_name] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
      incr total
      if {[string match *_ASAP7_75t_SL $master_name]} {
        incr slvt
      }
    }
  }
  puts [format "slvt: %s: %d cells swapped in %d rounds, %d SLVT of %d cells (%.1f%%), %d failing endpoints of idle-clocked registers left" \
    $label $swapped $round $slvt $total [expr {100.0 * $slvt / max($total, 1)}] [dict size $skipped_idle]]
  return $swapped
}
