# Upstream frame reassembly block, 1.5 GHz grade: sign-off configuration

include = "signoff/ufr_1500.limits.toml"
design = "design_1500.json"
patience = 3

# The control clock is the core clock divided by two at chip level, edge-aligned
related_clocks = [["clk_core", "clk_ctrl"]]

# The grade's own synthesis and layout
[files]
synth = "build/g1500/syn/ufr.v"
def = "build/g1500/pnr/final.def"
gds = "build/g1500/pnr/final.gds"

# The outline, the pins and their order are those of the floorplan, which
# copies every pin from release 1.1's layout; macros, cells and trees may move
[frozen]
start = "build/g1500/pnr/3_scan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip's floorplan takes either grade in the same slot, so the layout keeps the outline and pins of its floorplan, which are those of release 1.1's layout"

[[mode]]
name = "func"
sdc = ["constraints/ufr_1500_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ufr_1500_shift.sdc"]

# Memories, with the project's own models (a write replaces the word)
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en_i = 0, scan_mode_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot_i", "s_axil_arprot_i"]
reason = "every register is open to every master, so the protection attributes select nothing"

[power]
workload = "test=sustained"

# Shift mode: the tester drives every input a quarter and strobes every
# output half a scan period after the scan clock edge, because the lane
# chains begin with falling-edge flops
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.25, 1.25]
output_ns = [2.5, 2.5]

# Functional mode: the scan ports carry nothing, and get a small budget so
# that every chain end is timed
[[timing.port]]
name = ["scan_in_i", "scan_out_o"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr_i[0]", "s_axil_awaddr_i[1]", "s_axil_araddr_i[0]", "s_axil_araddr_i[1]",
         "s_axil_wdata_i[16]", "s_axil_wdata_i[17]", "s_axil_wdata_i[18]", "s_axil_wdata_i[19]", "s_axil_wdata_i[20]", "s_axil_wdata_i[21]", "s_axil_wdata_i[22]", "s_axil_wdata_i[23]", "s_axil_wdata_i[24]", "s_axil_wdata_i[25]", "s_axil_wdata_i[26]", "s_axil_wdata_i[27]", "s_axil_wdata_i[28]", "s_axil_wdata_i[29]", "s_axil_wdata_i[30]"]
reason = "registers sit at word-aligned offsets, so address bits 1 and 0 are ignored, and no register field uses write data bits 30 to 16"

# Crossings between the lane clocks and the core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_lane0_fifo.wr_gray_q", "u_lane0_fifo.rd_gray_q", "u_lane0_fifo.drop_gray_q",
        "u_lane1_fifo.wr_gray_q", "u_lane1_fifo.rd_gray_q", "u_lane1_fifo.drop_gray_q"]
reason = "Gray-coded FIFO pointers and drop counts through two-flop synchronizers; one bit changes per step"

# The last flop of each lane chain, a lane register, a FIFO word or the
# lane's reset synchronizer as the stitching orders them, drives its scan
# output, which functional mode times against the core clock with a budget
# alone. This entry stands before the FIFO words' own, so that it takes
# that path.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_*lane0*", "u_*lane1*"]
to = ["scan_out_o"]
reason = "scan outputs carry nothing in functional mode; in shift mode one scan clock drives every chain"

[[crossing]]
scheme = "qualified"
from = ["u_lane0_fifo.g_entry[*].word_q", "u_lane1_fifo.g_entry[*].word_q"]
reason = "FIFO words, read by the core only after the synchronized write pointer has passed them; the pointer is published a lane cycle after the word is written"

# Reset pins into their synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_ni", "rst_ctrl_ni", "rst_lane0_ni", "rst_lane1_ni"]
reason = "asynchronous reset pins, asserted and released through two-flop synchronizers in each domain"
