# Upstream frame reassembly block: sign-off configuration

include = "signoff/ufr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/syn/ufr.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ufr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ufr_shift.sdc"]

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
