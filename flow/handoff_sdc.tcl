# Hand-off constraints of one mode at one corner

source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set stem [dict get {slow SS typical TT fast FF} $corner]
set views_dir $results_dir/views
set sdc_stem ufr
if {[info exists ::env(SDC_STEM)]} {
  set sdc_stem $::env(SDC_STEM)
}
set source_file $repo_dir/constraints/${sdc_stem}_$mode.sdc
set out_file $views_dir/ufr_${mode}_$corner.sdc

# Read the corner's views and the routed netlist with its parasitics
# The netlist and the DEF time alike once the extracted parasitics are read,
# and the netlist loads faster.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lib $slow_libs {
  if {![string match *fakeram* $lib]} {
    set lib [string map [list _SS_ _${stem}_] $lib]
  }
  read_liberty $lib
}
read_verilog $results_dir/final.v
link_design ufr
read_spef $views_dir/ufr_$corner.spef

# Read the mode's constraints with the trees built
set ::clock_tree_built 1
read_sdc $source_file

# Find the register that each clock's budgets count from
# The sign-off helper keeps the register it chose for each clock. The timer
# takes its late arrival for -max budgets and its early one for -min, with no
# reconvergence credit, so the resolved numbers add exactly those.
set references {}
foreach {key pin} [array get ::clock_arrival::chosen] {
  set clock_name [lindex [split $key ,] 0]
  if {[dict exists $references $clock_name]} {
    error "$clock_name has budgets against more than one register"
  }
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock_name] waveform] 0]]
  dict set references $clock_name [list [get_full_name $pin] \
    [expr {[get_property $pin arrival_min_rise] - $edge}] \
    [expr {[get_property $pin arrival_max_rise] - $edge}]]
}
dict for {clock_name reference} $references {
  lassign $reference pin early late
  puts [format "%s: budgets count from %s, %.1f ps early, %.1f ps late" $clock_name $pin $early $late]
}

# Split the source into paragraphs, each a list of comments and whole commands
set in [open $source_file]
set lines [split [read $in] \n]
close $in
set paragraphs {}
set items {}
set partial {}
foreach line $lines {
  if {$partial ne {}} {
    append partial \n $line
    if {[info complete $partial]} {
      lappend items [list command $partial]
      set partial {}
    }
  } elseif {[string trim $line] eq {}} {
    if {[llength $items] > 0} {
      lappend paragraphs $items
      set items {}
    }
  } elseif {[string index [string trim $line] 0] eq "#"} {
    lappend items [list comment $line]
  } elseif {[info complete $line]} {
    lappend items [list command $line]
  } else {
    set partial $line
  }
}
if {[llength $items] > 0} {
  lappend paragraphs $items
}

# Rewrite one command: a list of lines to keep, "drop" with its comments, or
# "absorb", which keeps the comments for the next command
set budget_clocks {}
set dropped_names {}
proc rewrite {command} {
  global budget_clocks dropped_names references stem
  if {[regexp {^source\s} $command]} {
    return drop
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $command -> name clock_name]} {
    dict set budget_clocks $name $clock_name
    return absorb
  }
  set inner [regexp {get_cells|get_pins|get_lib_cells} $command]
  foreach name $dropped_names {
    if {[regexp "\\\$$name\\M" $command]} {
      set inner 1
    }
  }
  if {$inner} {
    if {[regexp {^set\s+(\w+)\s} $command -> name]} {
      lappend dropped_names $name
    }
    return drop
  }
  if {![regexp {^set_(input|output)_delay\s+\{\*\}\$(\w+)\s} $command -> direction name]} {
    return [list $command]
  }

  # Resolve a budget against its register's arrival
  set clock_name [dict get $budget_clocks $name]
  lassign [dict get $references $clock_name] pin early late
  if {![regexp {\-(max|min)\s+(-?[0-9.]+)} $command -> side budget]} {
    error "no -max or -min budget in: $command"
  }
  set arrival [expr {$side eq "max" ? $late : $early}]
  set sign [expr {$direction eq "input" ? 1 : -1}]
  set delay [format %.1f [expr {$budget + $sign * $arrival}]]
  regsub {\{\*\}\$\w+} $command "-clock $clock_name" command
  regsub "\\-$side\\s+-?\[0-9.\]+" $command "-$side $delay" command
  set when [expr {$side eq "max" ? "late" : "early"}]
  return [list [format "# %s ps from %s at its registers, %.1f ps %s at %s" \
    $budget $clock_name $arrival $when $stem] $command]
}

# Rewrite each paragraph, and note those that keep no command
set written {}
foreach items $paragraphs {
  set kept {}
  set comments {}
  set commands 0
  set kept_commands 0
  foreach item $items {
    lassign $item kind text
    if {$kind eq "comment"} {
      lappend comments $text
      continue
    }
    incr commands
    set result [rewrite $text]
    if {$result eq "drop"} {
      set comments {}
    } elseif {$result ne "absorb"} {
      lappend kept {*}$comments {*}$result
      set comments {}
      incr kept_commands
    }
  }
  if {$commands == 0} {
    lappend written [list label $comments]
  } elseif {$kept_commands > 0} {
    lappend written [list content [concat $kept $comments]]
  } else {
    lappend written [list dropped {}]
  }
}

# Leave out the source's title and every label whose paragraphs were all left out
set paragraphs {}
set written [lrange $written 1 end]
for {set i 0} {$i < [llength $written]} {incr i} {
  lassign [lindex $written $i] kind text
  if {$kind eq "dropped"} {
    continue
  }
  if {$kind eq "label"} {
    set following {}
    for {set j [expr {$i + 1}]} {$j < [llength $written]} {incr j} {
      set next [lindex $written $j 0]
      if {$next eq "label"} {
        break
      }
      lappend following $next
    }
    if {[llength $following] > 0 && "content" ni $following} {
      continue
    }
  }
  lappend paragraphs $text
}

# Write the file, with the trees propagated after the clock definitions
set commit unknown
if {[info exists ::env(HANDOFF_COMMIT)]} {
  set commit $::env(HANDOFF_COMMIT)
}
set out [open $out_file w]
puts $out "# Hand-off constraints, $mode mode, $corner corner ($stem)"
puts $out ""
puts $out "# Written at commit $commit from constraints/${sdc_stem}_$mode.sdc for the routed"
puts $out "# layout, with the port budgets resolved against the clock arrivals of this"
puts $out "# corner. Use it with the timing views of the same corner. Constraints on"
puts $out "# cells inside the block are left out, since the views already hold their"
puts $out "# effect. The derates stay, because the views' clock-to-output arcs are"
puts $out "# nominal."
puts $out "#"
puts $out "# Each budget counts from its clock's arrival at the register nearest the"
puts $out "# mean of its registers. Arrivals count from the clock edge at the input of"
puts $out "# the clock port's driving cell:"
puts $out "#"
dict for {clock_name reference} $references {
  lassign $reference pin early late
  puts $out [format "#   %-9s %6.1f ps early, %6.1f ps late, at %s" $clock_name $early $late $pin]
}
set propagated 0
foreach text $paragraphs {
  puts $out ""
  foreach line $text {
    puts $out $line
  }
  if {!$propagated && [lsearch -regexp $text {^set_clock_uncertainty}] >= 0} {
    puts $out "set_propagated_clock \[all_clocks\]"
    set propagated 1
  }
}
close $out
puts "wrote $out_file"
