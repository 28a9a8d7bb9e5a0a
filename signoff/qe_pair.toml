include = "signoff/qe_pair.limits.toml"
design = "designs/qe_pair.json"

# The block's views; a trial set stands in with -D views=FOLDER.
[vars]
views = "build/glasgow_qe/views"

[files]
synth = "build/qe_pair/synth/synth.v"
def = "build/qe_pair/final/qe_pair.def"
gds = "build/qe_pair/final/qe_pair.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/qe_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qe_pair_shift.sdc"]

# PORTS
# The pair's outer ports are the west instance's west pins and the east
# instance's east pins, so they keep the block's budgets and its neighbor's
# port buffer and load.
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.345]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "rst"
modes = ["shift"]
input_ns = [0.0, 0.345]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# POWER
# The chip's bumps over the pair, on its M9 straps; see the pair section of
# the integration notes.
[power]
sources.VDD = [["M9", 37.5, 60.0], ["M9", 37.5, 160.0], ["M9", 137.5, 60.0], ["M9", 137.5, 160.0], ["M9", 237.5, 60.0], ["M9", 237.5, 160.0], ["M9", 337.5, 60.0], ["M9", 337.5, 160.0]]
sources.VSS = [["M9", 62.5, 110.0], ["M9", 62.5, 210.0], ["M9", 162.5, 110.0], ["M9", 162.5, 210.0], ["M9", 262.5, 110.0], ["M9", 262.5, 210.0], ["M9", 362.5, 110.0], ["M9", 362.5, 210.0]]

# HARDENED INSTANCES
[[macro]]
name = "glasgow_qe"
lef = "$views/glasgow_qe.lef"
gds = "$views/glasgow_qe.gds"
lib = { slow = "$views/glasgow_qe_ss.lib", typical = "$views/glasgow_qe_tt.lib", fast = "$views/glasgow_qe_ff.lib" }

# MEMORIES
# Inside each instance; the block's views carry them, and the bench simulates
# them by these models.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the instances' scan flops are stitched inside each block after its placement; the pair only joins the chains at the seam"
