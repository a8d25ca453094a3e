# Layout change records

# Count the markers of a router report
proc router_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

# Record each cell's master, place, orientation and nets by pin
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

# List the cells that differ between two snapshots, each as kind, name, state before and after
proc changes {before after} {
  set found {}
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      lappend found [list added $name {} $now]
      continue
    }
    set was [dict get $before $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
      lappend found [list resized $name $was $now]
    } elseif {[lrange $was 1 2] ne [lrange $now 1 2]} {
      lappend found [list moved $name $was $now]
    } elseif {[lindex $was 3] ne [lindex $now 3]} {
      lappend found [list reconnected $name $was $now]
    }
  }
  dict for {name was} $before {
    if {![dict exists $after $name]} {
      lappend found [list removed $name $was {}]
    }
  }
  return $found
}

# Record the wiring of every signal net by its length, shape count and box
proc wiring {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$wire getBBox]
    dict set wires [$net getName] [list [$wire getLength] [$wire count] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $wires
}
