# Lane capture report

source [file join [file dirname [info script]] common.tcl]

set def_file [setting LAYOUT_DEF [file join $repo_dir build pnr final.def]]
set corner [setting CORNER SS]
open_layout $def_file $corner

# Targets of the specification, in ps
set insertion_limit 150.0
set spread_limit 25.0
set capture_count 72

# Find the clock pin of a flop
proc clock_pin {flop} {
  foreach pin [get_pins -of_objects $flop] {
    if {[get_name $pin] eq "CLK"} {
      return $pin
    }
  }
  error "[get_full_name $flop] has no CLK pin"
}

foreach lane {0 1} {
  set clock [get_clocks clk_lane$lane]
  lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise_time fall_time
  set ports [get_ports lane${lane}_data_i*]

  # Find the capture flops as the endpoints of the data pins' paths
  set flops {}
  foreach path_end [find_timing_paths -from $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set flop [[get_property $path_end endpoint] instance]
    if {$flop ni $flops} {
      lappend flops $flop
    }
  }
  result [expr {[llength $flops] == $capture_count}] "lane $lane capture flops" \
    "[llength $flops] found, $capture_count expected"
  if {[llength $flops] == 0} {
    continue
  }

  # Take the late arrival of each clock edge at every capture flop
  foreach edge {rise fall} {
    set edge_time [expr {$edge eq "rise" ? $rise_time : $fall_time}]
    set latencies {}
    foreach flop $flops {
      lappend latencies [expr {[get_property [clock_pin $flop] arrival_max_$edge] - $edge_time}]
    }
    set least [tcl::mathfunc::min {*}$latencies]
    set most [tcl::mathfunc::max {*}$latencies]
    set spread [expr {$most - $least}]
    puts [format "lane %d %s edge: insertion %.1f to %.1f ps over %d flops" $lane $edge $least $most [llength $flops]]
    figure lane${lane}_insertion_${edge}_${corner}_ps [format %.1f $most]
    figure lane${lane}_spread_${edge}_${corner}_ps [format %.1f $spread]
    result [expr {$least >= 0 && $most <= $insertion_limit}] "lane $lane $edge insertion at $corner" \
      [format "%.1f ps, at most %.0f" $most $insertion_limit]
    result [expr {$spread <= $spread_limit}] "lane $lane $edge spread at $corner" \
      [format "%.1f ps, at most %.0f" $spread $spread_limit]
  }

  # Time the window against the clock pin, both edges together
  foreach {check delay} {setup max hold min} {
    set path_end [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $path_end] == 0} {
      result 0 "lane $lane $check slack at $corner" "no constrained path"
      continue
    }
    set slack [get_property $path_end slack]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    figure lane${lane}_${check}_slack_${corner}_ps [format %.1f $slack]
    result [expr {$slack >= 0}] "lane $lane $check slack at $corner" [format "%.1f ps at %s" $slack $endpoint]
  }
}

finish lane_report_$corner $def_file
