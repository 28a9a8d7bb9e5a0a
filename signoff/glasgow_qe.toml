include = "signoff/glasgow_qe.limits.toml"
design = "designs/glasgow_qe.json"

[files]
synth = "build/glasgow_qe/synth/synth.v"
def = "build/glasgow_qe/final/glasgow_qe.def"
gds = "build/glasgow_qe/final/glasgow_qe.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/glasgow_qe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glasgow_qe_shift.sdc"]

# PORTS
# The scan twins abut like the chain ports in the functional mode, and take half
# the shift period in the shift mode. Every port is driven and loaded as by the
# neighbor's port buffer.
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

# MEMORIES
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
reason = "scan flops are swapped in and stitched into eight chains after placement"
