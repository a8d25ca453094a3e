# Upstream frame reassembly block, 1.5 GHz grade: limits from the specification

kind = "block"
kit = "asap7"

# planned 85,000 placed cells; twice that as the ceiling
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 1.8, fakeram_256x64 = 1.2 }

[timing]
# one core period on every crossing and asynchronous input
max_delay_ns = 0.666

# scan shift, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# 1.5 GHz from the chip PLL, timed at SS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.021]

# core clock divided by two at chip level
[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 1.332
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["clk_lane0", "clk_lane1"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.021]

# each bit valid from 125 ps before to 125 ps after each forwarded clock edge
[[timing.port]]
name = ["lane0_data_i", "lane1_data_i"]
modes = ["func"]
input_ns = [0.125, 0.675]
both_edges = true
against = "pin"

# external delays as in the 1.41 GHz grade
[[timing.port]]
name = ["pb_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["s_axil_*", "irq_o"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["mpcp_time_i"]
modes = ["func"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained run, both lanes at peak rate: lane words per core cycle, 88.0%
# at 0.709 ns scaled by the period; 83.25% at 0.666 ns, while a run at
# 0.709 ns gives 88.6% and falls outside
[[goal]]
figure = "bench_core_load_pct"
min = 82.7
max = 83.8

# outline of the 1.41 GHz grade, kept so that the chip's floorplan takes
# either grade: 63% starting utilization, 1.2 tall to 1 wide
[[goal]]
figure = "die_area_um2"
max = 53500

[[goal]]
figure = "die_width_um"
min = 211.67
max = 211.69

[[goal]]
figure = "die_height_um"
min = 252.71
max = 252.73
