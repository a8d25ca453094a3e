# Scan shift mode constraints of the 1.5 GHz grade

# Scan shift does not change with the grade: the same scan clock, tester
# budgets and holds as the 1.41 GHz grade's.

# Times in ps, capacitance in fF

# Clock

# The tester drives its scan clock into all four clock ports, so every
# chain shifts on one clock and no chain crosses a domain.
create_clock -name clk_scan -period 5000 [get_ports {clk_core_i clk_ctrl_i lane0_clk_i lane1_clk_i}]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode

# Hold shift enable and test mode, which bypasses the reset synchronizers
set_case_analysis 1 [get_ports {scan_en_i scan_mode_i}]

# Port drive and load

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Tester budgets

# The tester changes every input, scan_in_i and the resets included, a
# quarter of the scan period after the rising edge of the scan clock. That
# is ahead of the falling edge, on which the lane receivers' falling-edge
# flops and so the heads of the lane chains capture, with 1.25 ns left for
# the path inside the block. The tester strobes every output half a period
# after the rising edge, which leaves 2.5 ns inside and no hold risk at a
# port.
set scan_outside [at_mean_arrival clk_scan]
set_input_delay {*}$scan_outside -max 1250 [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -min 1250 [all_inputs -no_clocks]
set_output_delay {*}$scan_outside -max 2500 [all_outputs]
set_output_delay {*}$scan_outside -min 2500 [all_outputs]

# Lane and core paths

# Drop the hold check of the functional paths from the lane-side FIFO
# registers into the core side. One scan clock makes them paths of one clock
# in this mode, but every flop of the block is a scan flop whose enable is
# scan_en_i, held at 1 here, so none of these D inputs is captured during
# shift. The floorplan check holds every register to that, and the scan
# shift simulation flushes every chain. Padding them would take about 1,200
# hold buffers that serve no function.
set lane_side [get_cells {u_lane0_fifo.g_entry* u_lane0_fifo.wr_gray_q* u_lane0_fifo.drop_gray_q*
  u_lane1_fifo.g_entry* u_lane1_fifo.wr_gray_q* u_lane1_fifo.drop_gray_q*}]
set core_side [get_cells {u_lane0_fifo.rd_word_q* u_lane0_fifo.u_wr_gray_sync.* u_lane0_fifo.u_drop_sync.*
  u_lane1_fifo.rd_word_q* u_lane1_fifo.u_wr_gray_sync.* u_lane1_fifo.u_drop_sync.*}]
set_false_path -hold -from $lane_side -to $core_side

# Derates

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Take 10% on the memories, whose only Liberty view is typical
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
