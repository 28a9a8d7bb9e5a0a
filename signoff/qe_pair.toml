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
# the integration notes. Each rail has a bump every 50 um in both directions,
# and each bump feeds its strap over a 16 um pad, at five points 4 um apart.
# The two lists are written by
#   python3 scripts/bump_sources.py --die 404.352 263.52 --pitch 50 --vdd 18.75 25 --vss 31.25 50
[power]
sources.VDD = [["M9", 18.75, 17], ["M9", 18.75, 21], ["M9", 18.75, 25], ["M9", 18.75, 29], ["M9", 18.75, 33], ["M9", 18.75, 67], ["M9", 18.75, 71], ["M9", 18.75, 75], ["M9", 18.75, 79], ["M9", 18.75, 83], ["M9", 18.75, 117], ["M9", 18.75, 121], ["M9", 18.75, 125], ["M9", 18.75, 129], ["M9", 18.75, 133], ["M9", 18.75, 167], ["M9", 18.75, 171], ["M9", 18.75, 175], ["M9", 18.75, 179], ["M9", 18.75, 183], ["M9", 18.75, 217], ["M9", 18.75, 221], ["M9", 18.75, 225], ["M9", 18.75, 229], ["M9", 18.75, 233], ["M9", 68.75, 17], ["M9", 68.75, 21], ["M9", 68.75, 25], ["M9", 68.75, 29], ["M9", 68.75, 33], ["M9", 68.75, 67], ["M9", 68.75, 71], ["M9", 68.75, 75], ["M9", 68.75, 79], ["M9", 68.75, 83], ["M9", 68.75, 117], ["M9", 68.75, 121], ["M9", 68.75, 125], ["M9", 68.75, 129], ["M9", 68.75, 133], ["M9", 68.75, 167], ["M9", 68.75, 171], ["M9", 68.75, 175], ["M9", 68.75, 179], ["M9", 68.75, 183], ["M9", 68.75, 217], ["M9", 68.75, 221], ["M9", 68.75, 225], ["M9", 68.75, 229], ["M9", 68.75, 233], ["M9", 118.75, 17], ["M9", 118.75, 21], ["M9", 118.75, 25], ["M9", 118.75, 29], ["M9", 118.75, 33], ["M9", 118.75, 67], ["M9", 118.75, 71], ["M9", 118.75, 75], ["M9", 118.75, 79], ["M9", 118.75, 83], ["M9", 118.75, 117], ["M9", 118.75, 121], ["M9", 118.75, 125], ["M9", 118.75, 129], ["M9", 118.75, 133], ["M9", 118.75, 167], ["M9", 118.75, 171], ["M9", 118.75, 175], ["M9", 118.75, 179], ["M9", 118.75, 183], ["M9", 118.75, 217], ["M9", 118.75, 221], ["M9", 118.75, 225], ["M9", 118.75, 229], ["M9", 118.75, 233], ["M9", 168.75, 17], ["M9", 168.75, 21], ["M9", 168.75, 25], ["M9", 168.75, 29], ["M9", 168.75, 33], ["M9", 168.75, 67], ["M9", 168.75, 71], ["M9", 168.75, 75], ["M9", 168.75, 79], ["M9", 168.75, 83], ["M9", 168.75, 117], ["M9", 168.75, 121], ["M9", 168.75, 125], ["M9", 168.75, 129], ["M9", 168.75, 133], ["M9", 168.75, 167], ["M9", 168.75, 171], ["M9", 168.75, 175], ["M9", 168.75, 179], ["M9", 168.75, 183], ["M9", 168.75, 217], ["M9", 168.75, 221], ["M9", 168.75, 225], ["M9", 168.75, 229], ["M9", 168.75, 233], ["M9", 218.75, 17], ["M9", 218.75, 21], ["M9", 218.75, 25], ["M9", 218.75, 29], ["M9", 218.75, 33], ["M9", 218.75, 67], ["M9", 218.75, 71], ["M9", 218.75, 75], ["M9", 218.75, 79], ["M9", 218.75, 83], ["M9", 218.75, 117], ["M9", 218.75, 121], ["M9", 218.75, 125], ["M9", 218.75, 129], ["M9", 218.75, 133], ["M9", 218.75, 167], ["M9", 218.75, 171], ["M9", 218.75, 175], ["M9", 218.75, 179], ["M9", 218.75, 183], ["M9", 218.75, 217], ["M9", 218.75, 221], ["M9", 218.75, 225], ["M9", 218.75, 229], ["M9", 218.75, 233], ["M9", 268.75, 17], ["M9", 268.75, 21], ["M9", 268.75, 25], ["M9", 268.75, 29], ["M9", 268.75, 33], ["M9", 268.75, 67], ["M9", 268.75, 71], ["M9", 268.75, 75], ["M9", 268.75, 79], ["M9", 268.75, 83], ["M9", 268.75, 117], ["M9", 268.75, 121], ["M9", 268.75, 125], ["M9", 268.75, 129], ["M9", 268.75, 133], ["M9", 268.75, 167], ["M9", 268.75, 171], ["M9", 268.75, 175], ["M9", 268.75, 179], ["M9", 268.75, 183], ["M9", 268.75, 217], ["M9", 268.75, 221], ["M9", 268.75, 225], ["M9", 268.75, 229], ["M9", 268.75, 233], ["M9", 318.75, 17], ["M9", 318.75, 21], ["M9", 318.75, 25], ["M9", 318.75, 29], ["M9", 318.75, 33], ["M9", 318.75, 67], ["M9", 318.75, 71], ["M9", 318.75, 75], ["M9", 318.75, 79], ["M9", 318.75, 83], ["M9", 318.75, 117], ["M9", 318.75, 121], ["M9", 318.75, 125], ["M9", 318.75, 129], ["M9", 318.75, 133], ["M9", 318.75, 167], ["M9", 318.75, 171], ["M9", 318.75, 175], ["M9", 318.75, 179], ["M9", 318.75, 183], ["M9", 318.75, 217], ["M9", 318.75, 221], ["M9", 318.75, 225], ["M9", 318.75, 229], ["M9", 318.75, 233], ["M9", 368.75, 17], ["M9", 368.75, 21], ["M9", 368.75, 25], ["M9", 368.75, 29], ["M9", 368.75, 33], ["M9", 368.75, 67], ["M9", 368.75, 71], ["M9", 368.75, 75], ["M9", 368.75, 79], ["M9", 368.75, 83], ["M9", 368.75, 117], ["M9", 368.75, 121], ["M9", 368.75, 125], ["M9", 368.75, 129], ["M9", 368.75, 133], ["M9", 368.75, 167], ["M9", 368.75, 171], ["M9", 368.75, 175], ["M9", 368.75, 179], ["M9", 368.75, 183], ["M9", 368.75, 217], ["M9", 368.75, 221], ["M9", 368.75, 225], ["M9", 368.75, 229], ["M9", 368.75, 233]]
sources.VSS = [["M9", 31.25, 42], ["M9", 31.25, 46], ["M9", 31.25, 50], ["M9", 31.25, 54], ["M9", 31.25, 58], ["M9", 31.25, 92], ["M9", 31.25, 96], ["M9", 31.25, 100], ["M9", 31.25, 104], ["M9", 31.25, 108], ["M9", 31.25, 142], ["M9", 31.25, 146], ["M9", 31.25, 150], ["M9", 31.25, 154], ["M9", 31.25, 158], ["M9", 31.25, 192], ["M9", 31.25, 196], ["M9", 31.25, 200], ["M9", 31.25, 204], ["M9", 31.25, 208], ["M9", 31.25, 242], ["M9", 31.25, 246], ["M9", 31.25, 250], ["M9", 31.25, 254], ["M9", 31.25, 258], ["M9", 81.25, 42], ["M9", 81.25, 46], ["M9", 81.25, 50], ["M9", 81.25, 54], ["M9", 81.25, 58], ["M9", 81.25, 92], ["M9", 81.25, 96], ["M9", 81.25, 100], ["M9", 81.25, 104], ["M9", 81.25, 108], ["M9", 81.25, 142], ["M9", 81.25, 146], ["M9", 81.25, 150], ["M9", 81.25, 154], ["M9", 81.25, 158], ["M9", 81.25, 192], ["M9", 81.25, 196], ["M9", 81.25, 200], ["M9", 81.25, 204], ["M9", 81.25, 208], ["M9", 81.25, 242], ["M9", 81.25, 246], ["M9", 81.25, 250], ["M9", 81.25, 254], ["M9", 81.25, 258], ["M9", 131.25, 42], ["M9", 131.25, 46], ["M9", 131.25, 50], ["M9", 131.25, 54], ["M9", 131.25, 58], ["M9", 131.25, 92], ["M9", 131.25, 96], ["M9", 131.25, 100], ["M9", 131.25, 104], ["M9", 131.25, 108], ["M9", 131.25, 142], ["M9", 131.25, 146], ["M9", 131.25, 150], ["M9", 131.25, 154], ["M9", 131.25, 158], ["M9", 131.25, 192], ["M9", 131.25, 196], ["M9", 131.25, 200], ["M9", 131.25, 204], ["M9", 131.25, 208], ["M9", 131.25, 242], ["M9", 131.25, 246], ["M9", 131.25, 250], ["M9", 131.25, 254], ["M9", 131.25, 258], ["M9", 181.25, 42], ["M9", 181.25, 46], ["M9", 181.25, 50], ["M9", 181.25, 54], ["M9", 181.25, 58], ["M9", 181.25, 92], ["M9", 181.25, 96], ["M9", 181.25, 100], ["M9", 181.25, 104], ["M9", 181.25, 108], ["M9", 181.25, 142], ["M9", 181.25, 146], ["M9", 181.25, 150], ["M9", 181.25, 154], ["M9", 181.25, 158], ["M9", 181.25, 192], ["M9", 181.25, 196], ["M9", 181.25, 200], ["M9", 181.25, 204], ["M9", 181.25, 208], ["M9", 181.25, 242], ["M9", 181.25, 246], ["M9", 181.25, 250], ["M9", 181.25, 254], ["M9", 181.25, 258], ["M9", 231.25, 42], ["M9", 231.25, 46], ["M9", 231.25, 50], ["M9", 231.25, 54], ["M9", 231.25, 58], ["M9", 231.25, 92], ["M9", 231.25, 96], ["M9", 231.25, 100], ["M9", 231.25, 104], ["M9", 231.25, 108], ["M9", 231.25, 142], ["M9", 231.25, 146], ["M9", 231.25, 150], ["M9", 231.25, 154], ["M9", 231.25, 158], ["M9", 231.25, 192], ["M9", 231.25, 196], ["M9", 231.25, 200], ["M9", 231.25, 204], ["M9", 231.25, 208], ["M9", 231.25, 242], ["M9", 231.25, 246], ["M9", 231.25, 250], ["M9", 231.25, 254], ["M9", 231.25, 258], ["M9", 281.25, 42], ["M9", 281.25, 46], ["M9", 281.25, 50], ["M9", 281.25, 54], ["M9", 281.25, 58], ["M9", 281.25, 92], ["M9", 281.25, 96], ["M9", 281.25, 100], ["M9", 281.25, 104], ["M9", 281.25, 108], ["M9", 281.25, 142], ["M9", 281.25, 146], ["M9", 281.25, 150], ["M9", 281.25, 154], ["M9", 281.25, 158], ["M9", 281.25, 192], ["M9", 281.25, 196], ["M9", 281.25, 200], ["M9", 281.25, 204], ["M9", 281.25, 208], ["M9", 281.25, 242], ["M9", 281.25, 246], ["M9", 281.25, 250], ["M9", 281.25, 254], ["M9", 281.25, 258], ["M9", 331.25, 42], ["M9", 331.25, 46], ["M9", 331.25, 50], ["M9", 331.25, 54], ["M9", 331.25, 58], ["M9", 331.25, 92], ["M9", 331.25, 96], ["M9", 331.25, 100], ["M9", 331.25, 104], ["M9", 331.25, 108], ["M9", 331.25, 142], ["M9", 331.25, 146], ["M9", 331.25, 150], ["M9", 331.25, 154], ["M9", 331.25, 158], ["M9", 331.25, 192], ["M9", 331.25, 196], ["M9", 331.25, 200], ["M9", 331.25, 204], ["M9", 331.25, 208], ["M9", 331.25, 242], ["M9", 331.25, 246], ["M9", 331.25, 250], ["M9", 331.25, 254], ["M9", 331.25, 258], ["M9", 381.25, 42], ["M9", 381.25, 46], ["M9", 381.25, 50], ["M9", 381.25, 54], ["M9", 381.25, 58], ["M9", 381.25, 92], ["M9", 381.25, 96], ["M9", 381.25, 100], ["M9", 381.25, 104], ["M9", 381.25, 108], ["M9", 381.25, 142], ["M9", 381.25, 146], ["M9", 381.25, 150], ["M9", 381.25, 154], ["M9", 381.25, 158], ["M9", 381.25, 192], ["M9", 381.25, 196], ["M9", 381.25, 200], ["M9", 381.25, 204], ["M9", 381.25, 208], ["M9", 381.25, 242], ["M9", 381.25, 246], ["M9", 381.25, 250], ["M9", 381.25, 254], ["M9", 381.25, 258]]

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
