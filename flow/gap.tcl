# Time a routed layout against another grade's constraints
#
# Opens GAP_STAGE (default final) from RESULTS_DIR at the slow and fast
# corners with the constraints in SDC_FILE, extracts the routed wires, and
# sorts the failing setup endpoints at the slow corner and the failing hold
# endpoints at the fast corner into classes by where their paths start and
# end. It changes nothing and writes no database.

source [file join [file dirname [info script]] corners.tcl]

set stage final
if {[info exists ::env(GAP_STAGE)]} {
  set stage $::env(GAP_STAGE)
}
set ::clock_tree_built 1
open_corners $stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage gap

# Name the class of a path from its start and end points and clocks
proc path_class {start end} {
  set start [string map {\\ {}} $start]
  set end [string map {\\ {}} $end]
  if {[regexp {^(pb_|mpcp_|s_axil_|scan_|rst_)} $start]} {
    return "input budget ([lindex [split $start {[}] 0])"
  }
  if {[regexp {^(pb_|s_axil_|irq_o|scan_)} $end]} {
    return "output budget ([lindex [split $end {[}] 0])"
  }
  if {[string match *.u_macro/* $start]} {
    return "SRAM reads"
  }
  if {[string match *.u_macro/* $end]} {
    return "SRAM inputs"
  }
  if {[regexp {^u_(lane[01]_(rx|fifo)|rst_lane)} $end] || [regexp {^u_(lane[01]_rx)} $start]} {
    return "lane paths"
  }
  if {[regexp {^u_(axil|rst_ctrl)} $end] || [regexp {^u_axil} $start]} {
    return "control paths"
  }
  if {[string match u_regs* $end]} {
    return "register block counters"
  }
  if {[string match u_aligner* $start] && [string match u_buf_mgr* $end]} {
    return "aligner to buffer manager"
  }
  if {[regexp {u_desc_queue} $start] || [regexp {u_desc_queue} $end]} {
    return "descriptor queues"
  }
  if {[string match u_drain* $start] || [string match u_drain* $end]} {
    return "drain"
  }
  set from [lindex [split $start .] 0]
  set to [lindex [split $end .] 0]
  return "other: $from to $to"
}

# Read the failing endpoints of one check at one corner and count them by class
proc failing_by_class {delay scene} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scene $scene -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0 -format summary -digits 1
  }
  set classes {}
  set count 0
  set unparsed 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+)(?: \([^)]*\))?\s+(\S+)(?: \([^)]*\))?\s+(-?[0-9.]+)\s*$} $line -> start end slack]} {
      set class [path_class $start $end]
      if {![dict exists $classes $class]} {
        dict set classes $class [list 0 0.0 $slack $start $end]
      }
      lassign [dict get $classes $class] n total worst worst_start worst_end
      if {$slack < $worst} {
        set worst $slack
        set worst_start $start
        set worst_end $end
      }
      dict set classes $class [list [expr {$n + 1}] [expr {$total + $slack}] $worst $worst_start $worst_end]
      incr count
    } elseif {[regexp {\S} $line] && ![regexp {^(Startpoint|-+$|max_delay|min_delay|No paths)} [string trim $line]]} {
      puts "unread: $line"
      incr unparsed
    }
  }
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  puts "gap: $count failing $check endpoints at $scene"
  foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] n total worst worst_start worst_end
    puts [format "gap: %-5s %-40s %5d endpoints, worst %7.1f ps, total %9.1f ps, worst %s -> %s" \
      $check $class $n $worst $total $worst_start $worst_end]
  }
  if {$unparsed > 0} {
    puts "error: $unparsed lines of the $check summary were not read"
    exit 1
  }
}

failing_by_class max slow
failing_by_class min fast

# Read the worst paths cell by cell
report_checks -path_delay max -scene slow -group_path_count 8 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scene fast -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_trees
report_lanes
