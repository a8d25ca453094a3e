# Functional mode constraints of the 1.5 GHz grade

# The chip's derivative runs the core clock at 1.5 GHz from its PLL and the
# control clock at half that; every other figure is the 1.41 GHz grade's.

# Times in ps, capacitance in fF

# Clocks

create_clock -name clk_core -period 666 [get_ports clk_core_i]

# The control clock is the core clock divided by two at chip level, with
# its rising edges on the core clock's even edges, so the two are timed
# together with no exception.
create_clock -name clk_ctrl -period 1332 -waveform {0 666} [get_ports clk_ctrl_i]

create_clock -name clk_lane0 -period 1600 [get_ports lane0_clk_i]
create_clock -name clk_lane1 -period 1600 [get_ports lane1_clk_i]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode

# Hold the test controls at their functional values, since scan shift is
# timed in its own mode
set_case_analysis 0 [get_ports {scan_en_i scan_mode_i}]

# Port drive and load

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Core and control budgets count from the mean clock arrival at the port
# registers, so the helper is read after the clocks and loads are set.
source /opt/signoff/sdc.tcl

# Core clock: packet buffer stream and MPCP time

set core_outside [at_mean_arrival clk_core]

set_input_delay {*}$core_outside -max 320 [get_ports pb_ready_i]
set_input_delay {*}$core_outside -min 0 [get_ports pb_ready_i]
set_output_delay {*}$core_outside -max 320 [get_ports pb_*_o*]
set_output_delay {*}$core_outside -min 0 [get_ports pb_*_o*]

set_input_delay {*}$core_outside -max 285 [get_ports mpcp_time_i*]
set_input_delay {*}$core_outside -min 0 [get_ports mpcp_time_i*]

# Control clock: AXI4-Lite and interrupt

set control_outside [at_mean_arrival clk_ctrl]

set_input_delay {*}$control_outside -max 640 [get_ports s_axil_*_i*]
set_input_delay {*}$control_outside -min 0 [get_ports s_axil_*_i*]
set_output_delay {*}$control_outside -max 640 [get_ports {s_axil_*_o* irq_o}]
set_output_delay {*}$control_outside -min 0 [get_ports {s_axil_*_o* irq_o}]

# Lane clocks: data window

# Each pin is valid from 125 ps before to 125 ps after every edge of its
# forwarded clock, so the window is given against both edges at the clock
# pin.
set_input_delay -clock clk_lane0 -max 675 [get_ports lane0_data_i*]
set_input_delay -clock clk_lane0 -min 125 [get_ports lane0_data_i*]
set_input_delay -clock clk_lane0 -clock_fall -add_delay -max 675 [get_ports lane0_data_i*]
set_input_delay -clock clk_lane0 -clock_fall -add_delay -min 125 [get_ports lane0_data_i*]

set_input_delay -clock clk_lane1 -max 675 [get_ports lane1_data_i*]
set_input_delay -clock clk_lane1 -min 125 [get_ports lane1_data_i*]
set_input_delay -clock clk_lane1 -clock_fall -add_delay -max 675 [get_ports lane1_data_i*]
set_input_delay -clock clk_lane1 -clock_fall -add_delay -min 125 [get_ports lane1_data_i*]

# Lane and core crossings

# Bound every path between a lane clock and the core clock to one core
# period and drop its hold check, because the lane clocks are asynchronous
# to the core. Clock groups are not used, since they would override these
# bounds. The FIFO words cross here, and the core reads each one only after
# the synchronized write pointer has passed it.
set_max_delay 666 -ignore_clock_latency -from [get_clocks {clk_lane0 clk_lane1}] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks {clk_lane0 clk_lane1}] -to [get_clocks clk_core]
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_lane0 clk_lane1}]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_lane0 clk_lane1}]

# Bound the Gray-coded pointers and overflow counts tighter, so that their
# bits cannot overtake each other within one source period less the skew of
# the trees.
set_max_delay 500 -ignore_clock_latency -from [get_cells {u_lane0_fifo.wr_gray_q* u_lane0_fifo.drop_gray_q*}] -to [get_clocks clk_core]
set_max_delay 500 -ignore_clock_latency -from [get_cells {u_lane1_fifo.wr_gray_q* u_lane1_fifo.drop_gray_q*}] -to [get_clocks clk_core]
set_max_delay 500 -ignore_clock_latency -from [get_cells u_lane0_fifo.rd_gray_q*] -to [get_clocks clk_lane0]
set_max_delay 500 -ignore_clock_latency -from [get_cells u_lane1_fifo.rd_gray_q*] -to [get_clocks clk_lane1]

# Resets

# Start each reset pin on the clock of its own domain
set_input_delay -clock clk_core 0 [get_ports rst_core_ni]
set_input_delay -clock clk_ctrl 0 [get_ports rst_ctrl_ni]
set_input_delay -clock clk_lane0 0 [get_ports rst_lane0_ni]
set_input_delay -clock clk_lane1 0 [get_ports rst_lane1_ni]

# Bound each reset pin to its synchronizers within one core period and drop
# the hold check, because the pins are asserted and released
# asynchronously. The bound replaces the clock of the input delay above.
set reset_ports [get_ports {rst_core_ni rst_ctrl_ni rst_lane0_ni rst_lane1_ni}]
set_max_delay 666 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Scan ports

# In functional mode the scan ports carry nothing. They are timed against
# the core clock with 100 ps outside the block and the rest of the period
# inside it, so that every chain end stays constrained, and chains in the
# lane domains fall under the crossing bounds above.
set_input_delay {*}$core_outside -max 100 [get_ports scan_in_i*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in_i*]
set_output_delay {*}$core_outside -max 100 [get_ports scan_out_o*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out_o*]

# Derates

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Take 10% on the memories, whose only Liberty view is typical
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
