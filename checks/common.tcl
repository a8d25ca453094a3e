# Measurement session setup

source [file join [file dirname [info script]] .. flow common.tcl]

# Take a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set checks_dir [setting CHECKS_DIR [file join $repo_dir build checks]]
set figures {}
set checks 0
set failures 0

# Name the run by its commit and its main input
proc run_name {input} {
  set commit [setting CHECK_COMMIT {}]
  if {$commit eq {}} {
    if {[catch {exec git -C $::repo_dir describe --always --dirty} commit]} {
      set commit unknown
    }
  }
  set path $input
  if {[string first $::repo_dir/ $path] == 0} {
    set path [string range $path [string length $::repo_dir/] end]
  }
  return "$commit:$path"
}

# Print one result
proc result {ok what {detail {}}} {
  incr ::checks
  if {$ok} {
    puts [format "PASS  %s %s" $what $detail]
  } else {
    puts [format "FAIL  %s %s" $what $detail]
    incr ::failures
  }
}

# Keep one figure for the figures file
proc figure {name value} {
  lappend ::figures $name $value
  puts "figure $name $value"
}

# Write the figures of this session, then gather every session's into figures.txt
proc write_figures {session input} {
  set dir [file join $::checks_dir figures]
  file mkdir $dir
  set run [run_name $input]
  set out [open [file join $dir $session.txt] w]
  foreach {name value} $::figures {
    puts $out "$name $value $run"
  }
  close $out
  set lines {}
  foreach file [lsort [glob -directory $dir *.txt]] {
    set in [open $file]
    append lines [read $in]
    close $in
  }
  set temporary [file join $::checks_dir figures.txt.[pid]]
  set out [open $temporary w]
  puts -nonewline $out $lines
  close $out
  file rename -force $temporary [file join $::checks_dir figures.txt]
}

# Print the summary and exit non-zero on a miss
proc finish {session input} {
  write_figures $session $input
  puts "$session: $::checks checks, $::failures failed"
  exit [expr {$::failures > 0}]
}

# Map a corner to its Liberty files, the memories' only view at every corner
proc corner_libs {corner} {
  set libs {}
  foreach lib $::slow_libs {
    if {![string match *fakeram* $lib]} {
      set lib [string map [list _SS_ _${corner}_] $lib]
    }
    if {![file exists $lib]} {
      error "no Liberty view $lib"
    }
    lappend libs $lib
  }
  return $libs
}

# Read the technology, the cells and the memories
proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach macro $::macro_masters {
    read_lef $::platform_dir/lef/$macro.lef
  }
}

# Open the layout at one corner with its constraints, propagated clocks and parasitics
#
# An empty LAYOUT_SPEF estimates the parasitics from placement, for a layout
# that is not routed yet.
proc open_layout {def_file corner} {
  set views [setting LAYOUT_VIEWS [file join $::repo_dir build pnr views]]
  set spef [setting LAYOUT_SPEF [file join $views ufr_[dict get {SS slow TT typical FF fast} $corner].spef]]
  puts "reading $def_file at $corner"
  if {![file exists $def_file]} {
    error "no layout $def_file"
  }
  read_lefs
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_def $def_file
  if {$spef eq {}} {
    puts "note  parasitics estimated from placement, since LAYOUT_SPEF is empty"
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
  } else {
    puts "reading $spef"
    if {![file exists $spef]} {
      error "no parasitics $spef"
    }
    read_spef $spef
  }

  # Read the constraints after the parasitics, since port budgets count from the mean clock arrival
  set ::clock_tree_built 1
  read_sdc [setting LAYOUT_SDC [file join $::repo_dir constraints ufr_func.sdc]]
  set_propagated_clock [all_clocks]
  return $spef
}
