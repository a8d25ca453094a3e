# Hand-off view read-back

source [file join [file dirname [info script]] common.tcl]

set side [setting READBACK_SIDE views]
set corner [setting CORNER SS]
set view [dict get {SS slow TT typical FF fast} $corner]
set handoff_dir [setting HANDOFF_DIR [file join $repo_dir build handoff]]
set layout_figures [setting READBACK_LAYOUT [file join $checks_dir figures handoff_layout_$corner.txt]]

# Largest difference between the views and the layout, in ps
# Hold at the core inputs is shown beside the other figures but not judged.
set tolerance 5.0
set shown_only {pb_ready_hold_slack mpcp_time_hold_slack}

# Edge and layer of each pin, and the layers of the abstract
set pin_sides {
  lane*_data_i* left M4  lane*_clk_i left M4  rst_lane*_ni left M4
  pb_* right M4
  s_axil_* top M5  irq_o top M5  clk_ctrl_i top M5  rst_ctrl_ni top M5  mpcp_time_i* top M5
  clk_core_i top M5  rst_core_ni top M5
  scan_* bottom M5
}
set supply_layer M7
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}

# Compared figures
set compared {
  pb_ready_setup_slack    "pb_ready_i setup slack"
  pb_ready_hold_slack     "pb_ready_i hold slack"
  mpcp_time_setup_slack   "mpcp_time_i setup slack"
  mpcp_time_hold_slack    "mpcp_time_i hold slack"
  pb_output_latest        "pb_*_o latest clock-to-output"
  pb_output_earliest      "pb_*_o earliest clock-to-output"
  axil_output_latest      "s_axil_*_o latest clock-to-output"
  axil_output_earliest    "s_axil_*_o earliest clock-to-output"
  lane0_setup_slack       "lane 0 window setup slack"
  lane0_hold_slack        "lane 0 window hold slack"
  lane1_setup_slack       "lane 1 window setup slack"
  lane1_hold_slack        "lane 1 window hold slack"
}

# Find the worst slack of the paths from ports, in ps
proc worst_slack {ports delay} {
  set path_end [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $path_end] == 0} {
    return {}
  }
  return [get_property $path_end slack]
}

# Find the latest or earliest arrival at output ports, in ps
# Every output is launched by a rising edge at time zero, so the arrival is
# the clock-to-output time.
proc output_arrival {ports delay} {
  set times {}
  foreach path_end [find_timing_paths -to $ports -path_delay $delay -group_path_count 10000 -endpoint_path_count 1] {
    lappend times [sta::time_sta_ui [$path_end data_arrival_time]]
  }
  if {[llength $times] == 0} {
    return {}
  }
  return [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
}

# Measure every compared figure of the design in the session
proc port_timing {} {
  set found {}
  foreach {port name} {pb_ready_i pb_ready mpcp_time_i* mpcp_time lane0_data_i* lane0 lane1_data_i* lane1} {
    dict set found ${name}_setup_slack [worst_slack [get_ports $port] max]
    dict set found ${name}_hold_slack [worst_slack [get_ports $port] min]
  }
  foreach {ports name} {pb_*_o* pb_output s_axil_*_o* axil_output} {
    dict set found ${name}_latest [output_arrival [get_ports $ports] max]
    dict set found ${name}_earliest [output_arrival [get_ports $ports] min]
  }
  return $found
}

# Time the routed layout and keep its figures for the views
if {$side eq "layout"} {
  set def_file [setting LAYOUT_DEF [file join $repo_dir build pnr final.def]]
  open_layout $def_file $corner
  set timing [port_timing]
  foreach {name label} $compared {
    set value [dict get $timing $name]
    result [expr {$value ne {}}] "$label timed in the layout at $corner" \
      [expr {$value eq {} ? "no path" : [format "%.1f ps" $value]}]
    if {$value ne {}} {
      figure handoff_layout_${name}_${corner}_ps [format %.2f $value]
    }
  }

  # Keep the slack between the core and control clocks, which bounds their skew at the pins
  foreach {from to} {clk_core clk_ctrl clk_ctrl clk_core} {
    foreach {check delay} {setup max hold min} {
      set path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 1 -sort_by_slack]
      if {[llength $path_end] > 0} {
        figure handoff_layout_${from}_to_${to}_${check}_slack_${corner}_ps \
          [format %.2f [get_property $path_end slack]]
      }
    }
  }
  finish handoff_layout_$corner $def_file
}

set lef_file [setting HANDOFF_LEF [file join $handoff_dir ufr.lef]]
set lib_file [setting HANDOFF_LIB [file join $handoff_dir ufr_$view.lib]]
set sdc_file [setting HANDOFF_SDC [file join $handoff_dir ufr_func_$view.sdc]]
foreach file [list $lef_file $lib_file $sdc_file $layout_figures] {
  result [file exists $file] "input present" $file
}
if {$::failures > 0} {
  finish handoff_readback_$corner $lib_file
}

# Read the layout's figures
set layout {}
set in [open $layout_figures]
foreach line [split [read $in] \n] {
  if {[regexp "^handoff_layout_(\\w+)_${corner}_ps (\\S+)" $line -> name value]} {
    dict set layout $name $value
  }
}
close $in

# Read the abstract, the corner's cells for the drivers, and the block's timing view
puts "reading $lef_file"
read_lef $tech_lef
read_lef $lef_file
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
puts "reading $lib_file"
read_liberty $lib_file
set master [[ord::get_db] findMaster ufr]
if {$master eq "NULL"} {
  result 0 "abstract of ufr in $lef_file"
  finish handoff_readback_$corner $lib_file
}
set width [$master getWidth]
set height [$master getHeight]
puts [format "abstract %.2f x %.2f um" [expr {$width / 1e3}] [expr {$height / 1e3}]]

# Signal pins on their edges and layers
set ports {}
set wrong {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  dict set ports $name [$mterm getIoType]
  set expected {}
  foreach {pattern pattern_side pattern_layer} $pin_sides {
    if {[string match $pattern $name]} {
      set expected [list $pattern_side $pattern_layer]
      break
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set edge none
      if {[$box xMin] <= 0} {
        set edge left
      } elseif {[$box xMax] >= $width} {
        set edge right
      } elseif {[$box yMax] >= $height} {
        set edge top
      } elseif {[$box yMin] <= 0} {
        set edge bottom
      }
      lappend found [list $edge [[$box getTechLayer] getName]]
    }
  }
  if {$expected eq {} || [llength [lsort -unique $found]] != 1 || [lindex $found 0] ne $expected} {
    lappend wrong "$name [lsort -unique $found]"
  }
}
result [expr {[dict size $ports] > 0 && [llength $wrong] == 0}] "signal pins on their edges and layers" \
  "[dict size $ports] pins, [llength $wrong] wrong {[lrange $wrong 0 3]}"

# Supply straps as pins
foreach {net use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  set straps {}
  set layers {}
  if {$mterm ne "NULL" && [$mterm getSigType] eq $use} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        lappend straps [$box xMin]
      }
    }
  }
  set straps [lsort -integer $straps]
  set pitches [lsort -unique [lmap left [lrange $straps 0 end-1] right [lrange $straps 1 end] {expr {$right - $left}}]]
  set pitch_text [join [lmap pitch $pitches {format %.2f [expr {$pitch / 1e3}]}] ", "]
  result [expr {[llength $straps] > 0 && [lsort -unique $layers] eq $supply_layer}] "$net straps as $use pins on $supply_layer" \
    "[llength $straps] shapes on [lsort -unique $layers], pitch $pitch_text um"
}

# Obstructions on every routing layer of the block, and none above it
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  if {[dict exists $covered $layer]} {
    set area [expr {$area + [dict get $covered $layer]}]
  }
  dict set covered $layer $area
}
set missing {}
foreach layer $obstruction_layers {
  if {![dict exists $covered $layer] || [dict get $covered $layer] < double($width) * $height} {
    lappend missing $layer
  }
}
set above [lsearch -all -inline [dict keys $covered] {M[89]}]
result [expr {[llength $missing] == 0 && [llength $above] == 0}] "obstructions over the block on M1 to M7 only" \
  "missing or partial on {$missing}, above M7 on {$above}"

# Put the block into a wrapper whose ports are its pins
set buses {}
foreach name [lsort -dictionary [dict keys $ports]] {
  set base $name
  set index {}
  regexp {^(.*)\[(\d+)\]$} $name -> base index
  dict lappend buses $base $index
  dict set directions $base [string tolower [dict get $ports $name]]
}
set wrapper_dir [file join $checks_dir handoff]
file mkdir $wrapper_dir
set wrapper [file join $wrapper_dir ufr_top_$corner.v]
set out [open $wrapper w]
puts $out "module ufr_top ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
  set range {}
  if {[lindex $indices 0] ne {}} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  puts $out "  [dict get $directions $base] $range$base;"
}
puts $out "  ufr u_ufr ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design ufr_top

# The abstract and the timing view have the same pins
set unlinked {}
foreach name [dict keys $ports] {
  if {[llength [get_pins -quiet "u_ufr/$name"]] == 0} {
    lappend unlinked $name
  }
}
set extra {}
foreach pin [get_pins u_ufr/*] {
  set name [get_property $pin lib_pin_name]
  if {![dict exists $ports $name]} {
    lappend extra $name
  }
}
result [expr {[llength $unlinked] == 0 && [llength $extra] == 0}] "same pins in the abstract and the timing view" \
  "[llength $unlinked] missing from the view {[lrange $unlinked 0 3]}, [llength $extra] from the abstract {[lrange $extra 0 3]}"

# Time the wrapper with the mode's hand-off constraints
puts "reading $sdc_file"
read_sdc $sdc_file

# The view's minimum period of each clock port, against the clock's period
# The level above checks the clock pin's minimum_period arc against its own
# clock, so a view whose paths inside need more than the period fails there.
set in [open $lib_file]
set lib_text [read $in]
close $in
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set period [get_property $clock period]
    set start [string first "pin(\"$port\")" $lib_text]
    set minimum {}
    if {$start >= 0} {
      set end [string first "pin(" $lib_text [expr {$start + 4}]]
      if {$end < 0} {
        set end [string length $lib_text]
      }
      set text [string range $lib_text $start $end]
      set at [string first "timing_type : minimum_period;" $text]
      if {$at >= 0 && [regexp -start $at {values\("([-0-9.eE+]+)"\)} $text -> minimum]} {
        figure handoff_views_${port}_minimum_period_${corner}_ps [format %.2f $minimum]
      }
    }
    if {$minimum eq {}} {
      result 0 "$port minimum period in the view at $corner" "no minimum_period arc found in $lib_file"
      continue
    }
    result [expr {$minimum <= $period}] "$port minimum period in the view at $corner" \
      [format "%.1f ps, at most the period of %s, %.1f ps" $minimum [get_full_name $clock] $period]
  }
}
set timing [port_timing]
foreach {name label} $compared {
  set value [dict get $timing $name]
  if {![dict exists $layout $name] || $value eq {}} {
    result 0 "$label at $corner" "views [expr {$value eq {} ? {no path} : [format %.1f $value]}], layout [dict get [dict merge [list $name {no figure}] $layout] $name]"
    continue
  }
  set reference [dict get $layout $name]
  set difference [expr {$value - $reference}]
  figure handoff_views_${name}_${corner}_ps [format %.2f $value]
  set detail [format "views %.1f ps, layout %.1f ps, %+.1f ps" $value $reference $difference]
  if {$name in $shown_only} {
    puts "note  $label at $corner $detail"
    continue
  }
  result [expr {abs($difference) <= $tolerance}] "$label at $corner" "$detail, at most [format %.0f $tolerance] apart"
}

finish handoff_readback_$corner $lib_file
