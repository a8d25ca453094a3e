# Layout settings and shared procedures

# Paths
set repo_dir [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
if {[info exists ::env(RESULTS_DIR)]} {
  set results_dir $::env(RESULTS_DIR)
} else {
  set results_dir $repo_dir/build/pnr
}
file mkdir $results_dir

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram_256x64}
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macro_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$macro.lib
}

# Floorplan
set site_name asap7sc7p5t
set core_utilization 0.63
set core_aspect 1.2

# Core outline frozen at RTL freeze (8bde3a5), where it gave 62.9% at the
# floorplan; later netlists keep it, whatever their cell area
set core_outline {207.36 248.40}
set core_margin 2.16
set macro_halo 1.08
set macro_row_gap 0.96
set min_row_width 14.0
set min_routing_channel 8.0
set placement_grid 2.16

# Power grid
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set strap_pitch 5.4
set top_strap_pitch 10.8
set macro_strap_pitch 2.16

# Routing
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4

# Placement
set place_density 0.70

# Leave SLVT to synthesis, which holds the share of SLVT cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
} else {
  set thread_count 8
}

# Scan
set scan_twins {DFFHQN SDFH DFFLQN SDFL}
set core_chains 13

# Read technology, cells and macros
proc read_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach macro $::macro_masters {
    read_lef $::platform_dir/lef/$macro.lef
  }
  read_slow_libs
}

# Read slow corner timing views
proc read_slow_libs {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Open a saved stage with timing
proc open_stage {name} {
  read_slow_libs
  read_db $::results_dir/$name.odb
}

# Read constraints, wire parasitics, layers and repair limits
proc setup_timing {} {
  if {[info exists ::env(SDC_FILE)]} {
    read_sdc $::env(SDC_FILE)
  } else {
    read_sdc $::repo_dir/constraints/ufr_flow.sdc
  }
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer \
    -clock $::min_clock_layer-$::max_signal_layer
  set_dont_use $::dont_use_cells
  set_thread_count $::thread_count
}

# Find macro instances of one master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Find the clock port behind a clock net, through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root eq "none" && [$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach input {CLK A} {
        set pin [$driver findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          set root [clock_root [$pin getNet]]
          break
        }
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# Convert microns to database units
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Round down to a grid in microns
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Write a stage database, and a DEF when asked
proc save_stage {name {with_def 0}} {
  write_db $::results_dir/$name.odb
  if {$with_def} {
    write_def $::results_dir/$name.def
  }
  puts "wrote $::results_dir/$name.odb"
}
