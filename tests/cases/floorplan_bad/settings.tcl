# Layout settings that break the floorplan targets

source [file join [file dirname [info script]] .. .. .. flow common.tcl]

set core_utilization 0.70
set core_aspect 1.0
set max_signal_layer M8
set min_row_width 10.0
set core_chains 12
