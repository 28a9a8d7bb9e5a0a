include = ["signoff/glasgow_qe.limits.toml", "signoff/glasgow_qe.sources.toml"]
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
# The kit's views less their power groups, so that each memory counts at the
# specification's figure alone; make memory-views writes them.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = "build/memory_views/fakeram_256x64.lib"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
lib = "build/memory_views/fakeram7_64x256.lib"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

# COVERAGE EXCLUSIONS
# Each is a point that no input on the ports reaches.
[[coverage.exclude]]
module = "qe_config"
text = ["default: next_phase = PH_IDLE"]
reason = "the phase resets to CLEAR and is loaded only with the eight phase codes, so the other eight values of its four bits never occur"

[[coverage.exclude]]
module = "qe_remainder"
text = ["default: has_job = 1'b0"]
reason = "stage_program is loaded only from slot_program, which resets to 0 and takes only the five program codes 0 to 4"

[[coverage.exclude]]
module = "qe_remainder"
text = ["if (fetch_current.index < 3'd6)"]
reason = "a weight operand's index is the pair index a(a-1)/2 + b of s_k and a lower member of its mask, with b < a <= 3, so it is at most 5"

[[coverage.exclude]]
module = "qe_lane"
text = ["first_holder <= holding[!compare_slot]"]
reason = "the other slot still holds at a compare only if the output register has stayed full since that slot's compare; the register holds a result for about 12 cycles (an 8-word drain, and a pool grant that waits at most a cycle behind the other lane's result), and a lane never gives three results that close, since each job issues 136 word products"
