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
# The chip's bumps over the pair; see the pair section of the integration
# notes. Each rail has a bump every 49.68 um across and 51.84 um up, in
# rows through the blocks' middle row, and each 16 um pad feeds every M9
# strap of its rail under it at five points 4 um apart. The two lists are
# written by
#   python3 scripts/bump_sources.py --die 397.44 259.2 --pitch 49.68 51.84 --vdd 12.42 135.0 --vss 37.26 135.0 --m9 3.105 0.79 2.342 --width 0.936
[power]
sources.VDD = [["M9", 5.447, 23.32], ["M9", 5.447, 27.32], ["M9", 5.447, 31.32], ["M9", 5.447, 35.32], ["M9", 5.447, 39.32], ["M9", 8.552, 23.32], ["M9", 8.552, 27.32], ["M9", 8.552, 31.32], ["M9", 8.552, 35.32], ["M9", 8.552, 39.32], ["M9", 11.657, 23.32], ["M9", 11.657, 27.32], ["M9", 11.657, 31.32], ["M9", 11.657, 35.32], ["M9", 11.657, 39.32], ["M9", 14.762, 23.32], ["M9", 14.762, 27.32], ["M9", 14.762, 31.32], ["M9", 14.762, 35.32], ["M9", 14.762, 39.32], ["M9", 17.867, 23.32], ["M9", 17.867, 27.32], ["M9", 17.867, 31.32], ["M9", 17.867, 35.32], ["M9", 17.867, 39.32], ["M9", 5.447, 75.16], ["M9", 5.447, 79.16], ["M9", 5.447, 83.16], ["M9", 5.447, 87.16], ["M9", 5.447, 91.16], ["M9", 8.552, 75.16], ["M9", 8.552, 79.16], ["M9", 8.552, 83.16], ["M9", 8.552, 87.16], ["M9", 8.552, 91.16], ["M9", 11.657, 75.16], ["M9", 11.657, 79.16], ["M9", 11.657, 83.16], ["M9", 11.657, 87.16], ["M9", 11.657, 91.16], ["M9", 14.762, 75.16], ["M9", 14.762, 79.16], ["M9", 14.762, 83.16], ["M9", 14.762, 87.16], ["M9", 14.762, 91.16], ["M9", 17.867, 75.16], ["M9", 17.867, 79.16], ["M9", 17.867, 83.16], ["M9", 17.867, 87.16], ["M9", 17.867, 91.16], ["M9", 5.447, 127], ["M9", 5.447, 131], ["M9", 5.447, 135], ["M9", 5.447, 139], ["M9", 5.447, 143], ["M9", 8.552, 127], ["M9", 8.552, 131], ["M9", 8.552, 135], ["M9", 8.552, 139], ["M9", 8.552, 143], ["M9", 11.657, 127], ["M9", 11.657, 131], ["M9", 11.657, 135], ["M9", 11.657, 139], ["M9", 11.657, 143], ["M9", 14.762, 127], ["M9", 14.762, 131], ["M9", 14.762, 135], ["M9", 14.762, 139], ["M9", 14.762, 143], ["M9", 17.867, 127], ["M9", 17.867, 131], ["M9", 17.867, 135], ["M9", 17.867, 139], ["M9", 17.867, 143], ["M9", 5.447, 178.84], ["M9", 5.447, 182.84], ["M9", 5.447, 186.84], ["M9", 5.447, 190.84], ["M9", 5.447, 194.84], ["M9", 8.552, 178.84], ["M9", 8.552, 182.84], ["M9", 8.552, 186.84], ["M9", 8.552, 190.84], ["M9", 8.552, 194.84], ["M9", 11.657, 178.84], ["M9", 11.657, 182.84], ["M9", 11.657, 186.84], ["M9", 11.657, 190.84], ["M9", 11.657, 194.84], ["M9", 14.762, 178.84], ["M9", 14.762, 182.84], ["M9", 14.762, 186.84], ["M9", 14.762, 190.84], ["M9", 14.762, 194.84], ["M9", 17.867, 178.84], ["M9", 17.867, 182.84], ["M9", 17.867, 186.84], ["M9", 17.867, 190.84], ["M9", 17.867, 194.84], ["M9", 5.447, 230.68], ["M9", 5.447, 234.68], ["M9", 5.447, 238.68], ["M9", 5.447, 242.68], ["M9", 5.447, 246.68], ["M9", 8.552, 230.68], ["M9", 8.552, 234.68], ["M9", 8.552, 238.68], ["M9", 8.552, 242.68], ["M9", 8.552, 246.68], ["M9", 11.657, 230.68], ["M9", 11.657, 234.68], ["M9", 11.657, 238.68], ["M9", 11.657, 242.68], ["M9", 11.657, 246.68], ["M9", 14.762, 230.68], ["M9", 14.762, 234.68], ["M9", 14.762, 238.68], ["M9", 14.762, 242.68], ["M9", 14.762, 246.68], ["M9", 17.867, 230.68], ["M9", 17.867, 234.68], ["M9", 17.867, 238.68], ["M9", 17.867, 242.68], ["M9", 17.867, 246.68], ["M9", 55.127, 23.32], ["M9", 55.127, 27.32], ["M9", 55.127, 31.32], ["M9", 55.127, 35.32], ["M9", 55.127, 39.32], ["M9", 58.232, 23.32], ["M9", 58.232, 27.32], ["M9", 58.232, 31.32], ["M9", 58.232, 35.32], ["M9", 58.232, 39.32], ["M9", 61.337, 23.32], ["M9", 61.337, 27.32], ["M9", 61.337, 31.32], ["M9", 61.337, 35.32], ["M9", 61.337, 39.32], ["M9", 64.442, 23.32], ["M9", 64.442, 27.32], ["M9", 64.442, 31.32], ["M9", 64.442, 35.32], ["M9", 64.442, 39.32], ["M9", 67.547, 23.32], ["M9", 67.547, 27.32], ["M9", 67.547, 31.32], ["M9", 67.547, 35.32], ["M9", 67.547, 39.32], ["M9", 55.127, 75.16], ["M9", 55.127, 79.16], ["M9", 55.127, 83.16], ["M9", 55.127, 87.16], ["M9", 55.127, 91.16], ["M9", 58.232, 75.16], ["M9", 58.232, 79.16], ["M9", 58.232, 83.16], ["M9", 58.232, 87.16], ["M9", 58.232, 91.16], ["M9", 61.337, 75.16], ["M9", 61.337, 79.16], ["M9", 61.337, 83.16], ["M9", 61.337, 87.16], ["M9", 61.337, 91.16], ["M9", 64.442, 75.16], ["M9", 64.442, 79.16], ["M9", 64.442, 83.16], ["M9", 64.442, 87.16], ["M9", 64.442, 91.16], ["M9", 67.547, 75.16], ["M9", 67.547, 79.16], ["M9", 67.547, 83.16], ["M9", 67.547, 87.16], ["M9", 67.547, 91.16], ["M9", 55.127, 127], ["M9", 55.127, 131], ["M9", 55.127, 135], ["M9", 55.127, 139], ["M9", 55.127, 143], ["M9", 58.232, 127], ["M9", 58.232, 131], ["M9", 58.232, 135], ["M9", 58.232, 139], ["M9", 58.232, 143], ["M9", 61.337, 127], ["M9", 61.337, 131], ["M9", 61.337, 135], ["M9", 61.337, 139], ["M9", 61.337, 143], ["M9", 64.442, 127], ["M9", 64.442, 131], ["M9", 64.442, 135], ["M9", 64.442, 139], ["M9", 64.442, 143], ["M9", 67.547, 127], ["M9", 67.547, 131], ["M9", 67.547, 135], ["M9", 67.547, 139], ["M9", 67.547, 143], ["M9", 55.127, 178.84], ["M9", 55.127, 182.84], ["M9", 55.127, 186.84], ["M9", 55.127, 190.84], ["M9", 55.127, 194.84], ["M9", 58.232, 178.84], ["M9", 58.232, 182.84], ["M9", 58.232, 186.84], ["M9", 58.232, 190.84], ["M9", 58.232, 194.84], ["M9", 61.337, 178.84], ["M9", 61.337, 182.84], ["M9", 61.337, 186.84], ["M9", 61.337, 190.84], ["M9", 61.337, 194.84], ["M9", 64.442, 178.84], ["M9", 64.442, 182.84], ["M9", 64.442, 186.84], ["M9", 64.442, 190.84], ["M9", 64.442, 194.84], ["M9", 67.547, 178.84], ["M9", 67.547, 182.84], ["M9", 67.547, 186.84], ["M9", 67.547, 190.84], ["M9", 67.547, 194.84], ["M9", 55.127, 230.68], ["M9", 55.127, 234.68], ["M9", 55.127, 238.68], ["M9", 55.127, 242.68], ["M9", 55.127, 246.68], ["M9", 58.232, 230.68], ["M9", 58.232, 234.68], ["M9", 58.232, 238.68], ["M9", 58.232, 242.68], ["M9", 58.232, 246.68], ["M9", 61.337, 230.68], ["M9", 61.337, 234.68], ["M9", 61.337, 238.68], ["M9", 61.337, 242.68], ["M9", 61.337, 246.68], ["M9", 64.442, 230.68], ["M9", 64.442, 234.68], ["M9", 64.442, 238.68], ["M9", 64.442, 242.68], ["M9", 64.442, 246.68], ["M9", 67.547, 230.68], ["M9", 67.547, 234.68], ["M9", 67.547, 238.68], ["M9", 67.547, 242.68], ["M9", 67.547, 246.68], ["M9", 104.807, 23.32], ["M9", 104.807, 27.32], ["M9", 104.807, 31.32], ["M9", 104.807, 35.32], ["M9", 104.807, 39.32], ["M9", 107.912, 23.32], ["M9", 107.912, 27.32], ["M9", 107.912, 31.32], ["M9", 107.912, 35.32], ["M9", 107.912, 39.32], ["M9", 111.017, 23.32], ["M9", 111.017, 27.32], ["M9", 111.017, 31.32], ["M9", 111.017, 35.32], ["M9", 111.017, 39.32], ["M9", 114.122, 23.32], ["M9", 114.122, 27.32], ["M9", 114.122, 31.32], ["M9", 114.122, 35.32], ["M9", 114.122, 39.32], ["M9", 117.227, 23.32], ["M9", 117.227, 27.32], ["M9", 117.227, 31.32], ["M9", 117.227, 35.32], ["M9", 117.227, 39.32], ["M9", 104.807, 75.16], ["M9", 104.807, 79.16], ["M9", 104.807, 83.16], ["M9", 104.807, 87.16], ["M9", 104.807, 91.16], ["M9", 107.912, 75.16], ["M9", 107.912, 79.16], ["M9", 107.912, 83.16], ["M9", 107.912, 87.16], ["M9", 107.912, 91.16], ["M9", 111.017, 75.16], ["M9", 111.017, 79.16], ["M9", 111.017, 83.16], ["M9", 111.017, 87.16], ["M9", 111.017, 91.16], ["M9", 114.122, 75.16], ["M9", 114.122, 79.16], ["M9", 114.122, 83.16], ["M9", 114.122, 87.16], ["M9", 114.122, 91.16], ["M9", 117.227, 75.16], ["M9", 117.227, 79.16], ["M9", 117.227, 83.16], ["M9", 117.227, 87.16], ["M9", 117.227, 91.16], ["M9", 104.807, 127], ["M9", 104.807, 131], ["M9", 104.807, 135], ["M9", 104.807, 139], ["M9", 104.807, 143], ["M9", 107.912, 127], ["M9", 107.912, 131], ["M9", 107.912, 135], ["M9", 107.912, 139], ["M9", 107.912, 143], ["M9", 111.017, 127], ["M9", 111.017, 131], ["M9", 111.017, 135], ["M9", 111.017, 139], ["M9", 111.017, 143], ["M9", 114.122, 127], ["M9", 114.122, 131], ["M9", 114.122, 135], ["M9", 114.122, 139], ["M9", 114.122, 143], ["M9", 117.227, 127], ["M9", 117.227, 131], ["M9", 117.227, 135], ["M9", 117.227, 139], ["M9", 117.227, 143], ["M9", 104.807, 178.84], ["M9", 104.807, 182.84], ["M9", 104.807, 186.84], ["M9", 104.807, 190.84], ["M9", 104.807, 194.84], ["M9", 107.912, 178.84], ["M9", 107.912, 182.84], ["M9", 107.912, 186.84], ["M9", 107.912, 190.84], ["M9", 107.912, 194.84], ["M9", 111.017, 178.84], ["M9", 111.017, 182.84], ["M9", 111.017, 186.84], ["M9", 111.017, 190.84], ["M9", 111.017, 194.84], ["M9", 114.122, 178.84], ["M9", 114.122, 182.84], ["M9", 114.122, 186.84], ["M9", 114.122, 190.84], ["M9", 114.122, 194.84], ["M9", 117.227, 178.84], ["M9", 117.227, 182.84], ["M9", 117.227, 186.84], ["M9", 117.227, 190.84], ["M9", 117.227, 194.84], ["M9", 104.807, 230.68], ["M9", 104.807, 234.68], ["M9", 104.807, 238.68], ["M9", 104.807, 242.68], ["M9", 104.807, 246.68], ["M9", 107.912, 230.68], ["M9", 107.912, 234.68], ["M9", 107.912, 238.68], ["M9", 107.912, 242.68], ["M9", 107.912, 246.68], ["M9", 111.017, 230.68], ["M9", 111.017, 234.68], ["M9", 111.017, 238.68], ["M9", 111.017, 242.68], ["M9", 111.017, 246.68], ["M9", 114.122, 230.68], ["M9", 114.122, 234.68], ["M9", 114.122, 238.68], ["M9", 114.122, 242.68], ["M9", 114.122, 246.68], ["M9", 117.227, 230.68], ["M9", 117.227, 234.68], ["M9", 117.227, 238.68], ["M9", 117.227, 242.68], ["M9", 117.227, 246.68], ["M9", 154.487, 23.32], ["M9", 154.487, 27.32], ["M9", 154.487, 31.32], ["M9", 154.487, 35.32], ["M9", 154.487, 39.32], ["M9", 157.592, 23.32], ["M9", 157.592, 27.32], ["M9", 157.592, 31.32], ["M9", 157.592, 35.32], ["M9", 157.592, 39.32], ["M9", 160.697, 23.32], ["M9", 160.697, 27.32], ["M9", 160.697, 31.32], ["M9", 160.697, 35.32], ["M9", 160.697, 39.32], ["M9", 163.802, 23.32], ["M9", 163.802, 27.32], ["M9", 163.802, 31.32], ["M9", 163.802, 35.32], ["M9", 163.802, 39.32], ["M9", 166.907, 23.32], ["M9", 166.907, 27.32], ["M9", 166.907, 31.32], ["M9", 166.907, 35.32], ["M9", 166.907, 39.32], ["M9", 154.487, 75.16], ["M9", 154.487, 79.16], ["M9", 154.487, 83.16], ["M9", 154.487, 87.16], ["M9", 154.487, 91.16], ["M9", 157.592, 75.16], ["M9", 157.592, 79.16], ["M9", 157.592, 83.16], ["M9", 157.592, 87.16], ["M9", 157.592, 91.16], ["M9", 160.697, 75.16], ["M9", 160.697, 79.16], ["M9", 160.697, 83.16], ["M9", 160.697, 87.16], ["M9", 160.697, 91.16], ["M9", 163.802, 75.16], ["M9", 163.802, 79.16], ["M9", 163.802, 83.16], ["M9", 163.802, 87.16], ["M9", 163.802, 91.16], ["M9", 166.907, 75.16], ["M9", 166.907, 79.16], ["M9", 166.907, 83.16], ["M9", 166.907, 87.16], ["M9", 166.907, 91.16], ["M9", 154.487, 127], ["M9", 154.487, 131], ["M9", 154.487, 135], ["M9", 154.487, 139], ["M9", 154.487, 143], ["M9", 157.592, 127], ["M9", 157.592, 131], ["M9", 157.592, 135], ["M9", 157.592, 139], ["M9", 157.592, 143], ["M9", 160.697, 127], ["M9", 160.697, 131], ["M9", 160.697, 135], ["M9", 160.697, 139], ["M9", 160.697, 143], ["M9", 163.802, 127], ["M9", 163.802, 131], ["M9", 163.802, 135], ["M9", 163.802, 139], ["M9", 163.802, 143], ["M9", 166.907, 127], ["M9", 166.907, 131], ["M9", 166.907, 135], ["M9", 166.907, 139], ["M9", 166.907, 143], ["M9", 154.487, 178.84], ["M9", 154.487, 182.84], ["M9", 154.487, 186.84], ["M9", 154.487, 190.84], ["M9", 154.487, 194.84], ["M9", 157.592, 178.84], ["M9", 157.592, 182.84], ["M9", 157.592, 186.84], ["M9", 157.592, 190.84], ["M9", 157.592, 194.84], ["M9", 160.697, 178.84], ["M9", 160.697, 182.84], ["M9", 160.697, 186.84], ["M9", 160.697, 190.84], ["M9", 160.697, 194.84], ["M9", 163.802, 178.84], ["M9", 163.802, 182.84], ["M9", 163.802, 186.84], ["M9", 163.802, 190.84], ["M9", 163.802, 194.84], ["M9", 166.907, 178.84], ["M9", 166.907, 182.84], ["M9", 166.907, 186.84], ["M9", 166.907, 190.84], ["M9", 166.907, 194.84], ["M9", 154.487, 230.68], ["M9", 154.487, 234.68], ["M9", 154.487, 238.68], ["M9", 154.487, 242.68], ["M9", 154.487, 246.68], ["M9", 157.592, 230.68], ["M9", 157.592, 234.68], ["M9", 157.592, 238.68], ["M9", 157.592, 242.68], ["M9", 157.592, 246.68], ["M9", 160.697, 230.68], ["M9", 160.697, 234.68], ["M9", 160.697, 238.68], ["M9", 160.697, 242.68], ["M9", 160.697, 246.68], ["M9", 163.802, 230.68], ["M9", 163.802, 234.68], ["M9", 163.802, 238.68], ["M9", 163.802, 242.68], ["M9", 163.802, 246.68], ["M9", 166.907, 230.68], ["M9", 166.907, 234.68], ["M9", 166.907, 238.68], ["M9", 166.907, 242.68], ["M9", 166.907, 246.68], ["M9", 204.167, 23.32], ["M9", 204.167, 27.32], ["M9", 204.167, 31.32], ["M9", 204.167, 35.32], ["M9", 204.167, 39.32], ["M9", 207.272, 23.32], ["M9", 207.272, 27.32], ["M9", 207.272, 31.32], ["M9", 207.272, 35.32], ["M9", 207.272, 39.32], ["M9", 210.377, 23.32], ["M9", 210.377, 27.32], ["M9", 210.377, 31.32], ["M9", 210.377, 35.32], ["M9", 210.377, 39.32], ["M9", 213.482, 23.32], ["M9", 213.482, 27.32], ["M9", 213.482, 31.32], ["M9", 213.482, 35.32], ["M9", 213.482, 39.32], ["M9", 216.587, 23.32], ["M9", 216.587, 27.32], ["M9", 216.587, 31.32], ["M9", 216.587, 35.32], ["M9", 216.587, 39.32], ["M9", 204.167, 75.16], ["M9", 204.167, 79.16], ["M9", 204.167, 83.16], ["M9", 204.167, 87.16], ["M9", 204.167, 91.16], ["M9", 207.272, 75.16], ["M9", 207.272, 79.16], ["M9", 207.272, 83.16], ["M9", 207.272, 87.16], ["M9", 207.272, 91.16], ["M9", 210.377, 75.16], ["M9", 210.377, 79.16], ["M9", 210.377, 83.16], ["M9", 210.377, 87.16], ["M9", 210.377, 91.16], ["M9", 213.482, 75.16], ["M9", 213.482, 79.16], ["M9", 213.482, 83.16], ["M9", 213.482, 87.16], ["M9", 213.482, 91.16], ["M9", 216.587, 75.16], ["M9", 216.587, 79.16], ["M9", 216.587, 83.16], ["M9", 216.587, 87.16], ["M9", 216.587, 91.16], ["M9", 204.167, 127], ["M9", 204.167, 131], ["M9", 204.167, 135], ["M9", 204.167, 139], ["M9", 204.167, 143], ["M9", 207.272, 127], ["M9", 207.272, 131], ["M9", 207.272, 135], ["M9", 207.272, 139], ["M9", 207.272, 143], ["M9", 210.377, 127], ["M9", 210.377, 131], ["M9", 210.377, 135], ["M9", 210.377, 139], ["M9", 210.377, 143], ["M9", 213.482, 127], ["M9", 213.482, 131], ["M9", 213.482, 135], ["M9", 213.482, 139], ["M9", 213.482, 143], ["M9", 216.587, 127], ["M9", 216.587, 131], ["M9", 216.587, 135], ["M9", 216.587, 139], ["M9", 216.587, 143], ["M9", 204.167, 178.84], ["M9", 204.167, 182.84], ["M9", 204.167, 186.84], ["M9", 204.167, 190.84], ["M9", 204.167, 194.84], ["M9", 207.272, 178.84], ["M9", 207.272, 182.84], ["M9", 207.272, 186.84], ["M9", 207.272, 190.84], ["M9", 207.272, 194.84], ["M9", 210.377, 178.84], ["M9", 210.377, 182.84], ["M9", 210.377, 186.84], ["M9", 210.377, 190.84], ["M9", 210.377, 194.84], ["M9", 213.482, 178.84], ["M9", 213.482, 182.84], ["M9", 213.482, 186.84], ["M9", 213.482, 190.84], ["M9", 213.482, 194.84], ["M9", 216.587, 178.84], ["M9", 216.587, 182.84], ["M9", 216.587, 186.84], ["M9", 216.587, 190.84], ["M9", 216.587, 194.84], ["M9", 204.167, 230.68], ["M9", 204.167, 234.68], ["M9", 204.167, 238.68], ["M9", 204.167, 242.68], ["M9", 204.167, 246.68], ["M9", 207.272, 230.68], ["M9", 207.272, 234.68], ["M9", 207.272, 238.68], ["M9", 207.272, 242.68], ["M9", 207.272, 246.68], ["M9", 210.377, 230.68], ["M9", 210.377, 234.68], ["M9", 210.377, 238.68], ["M9", 210.377, 242.68], ["M9", 210.377, 246.68], ["M9", 213.482, 230.68], ["M9", 213.482, 234.68], ["M9", 213.482, 238.68], ["M9", 213.482, 242.68], ["M9", 213.482, 246.68], ["M9", 216.587, 230.68], ["M9", 216.587, 234.68], ["M9", 216.587, 238.68], ["M9", 216.587, 242.68], ["M9", 216.587, 246.68], ["M9", 253.847, 23.32], ["M9", 253.847, 27.32], ["M9", 253.847, 31.32], ["M9", 253.847, 35.32], ["M9", 253.847, 39.32], ["M9", 256.952, 23.32], ["M9", 256.952, 27.32], ["M9", 256.952, 31.32], ["M9", 256.952, 35.32], ["M9", 256.952, 39.32], ["M9", 260.057, 23.32], ["M9", 260.057, 27.32], ["M9", 260.057, 31.32], ["M9", 260.057, 35.32], ["M9", 260.057, 39.32], ["M9", 263.162, 23.32], ["M9", 263.162, 27.32], ["M9", 263.162, 31.32], ["M9", 263.162, 35.32], ["M9", 263.162, 39.32], ["M9", 266.267, 23.32], ["M9", 266.267, 27.32], ["M9", 266.267, 31.32], ["M9", 266.267, 35.32], ["M9", 266.267, 39.32], ["M9", 253.847, 75.16], ["M9", 253.847, 79.16], ["M9", 253.847, 83.16], ["M9", 253.847, 87.16], ["M9", 253.847, 91.16], ["M9", 256.952, 75.16], ["M9", 256.952, 79.16], ["M9", 256.952, 83.16], ["M9", 256.952, 87.16], ["M9", 256.952, 91.16], ["M9", 260.057, 75.16], ["M9", 260.057, 79.16], ["M9", 260.057, 83.16], ["M9", 260.057, 87.16], ["M9", 260.057, 91.16], ["M9", 263.162, 75.16], ["M9", 263.162, 79.16], ["M9", 263.162, 83.16], ["M9", 263.162, 87.16], ["M9", 263.162, 91.16], ["M9", 266.267, 75.16], ["M9", 266.267, 79.16], ["M9", 266.267, 83.16], ["M9", 266.267, 87.16], ["M9", 266.267, 91.16], ["M9", 253.847, 127], ["M9", 253.847, 131], ["M9", 253.847, 135], ["M9", 253.847, 139], ["M9", 253.847, 143], ["M9", 256.952, 127], ["M9", 256.952, 131], ["M9", 256.952, 135], ["M9", 256.952, 139], ["M9", 256.952, 143], ["M9", 260.057, 127], ["M9", 260.057, 131], ["M9", 260.057, 135], ["M9", 260.057, 139], ["M9", 260.057, 143], ["M9", 263.162, 127], ["M9", 263.162, 131], ["M9", 263.162, 135], ["M9", 263.162, 139], ["M9", 263.162, 143], ["M9", 266.267, 127], ["M9", 266.267, 131], ["M9", 266.267, 135], ["M9", 266.267, 139], ["M9", 266.267, 143], ["M9", 253.847, 178.84], ["M9", 253.847, 182.84], ["M9", 253.847, 186.84], ["M9", 253.847, 190.84], ["M9", 253.847, 194.84], ["M9", 256.952, 178.84], ["M9", 256.952, 182.84], ["M9", 256.952, 186.84], ["M9", 256.952, 190.84], ["M9", 256.952, 194.84], ["M9", 260.057, 178.84], ["M9", 260.057, 182.84], ["M9", 260.057, 186.84], ["M9", 260.057, 190.84], ["M9", 260.057, 194.84], ["M9", 263.162, 178.84], ["M9", 263.162, 182.84], ["M9", 263.162, 186.84], ["M9", 263.162, 190.84], ["M9", 263.162, 194.84], ["M9", 266.267, 178.84], ["M9", 266.267, 182.84], ["M9", 266.267, 186.84], ["M9", 266.267, 190.84], ["M9", 266.267, 194.84], ["M9", 253.847, 230.68], ["M9", 253.847, 234.68], ["M9", 253.847, 238.68], ["M9", 253.847, 242.68], ["M9", 253.847, 246.68], ["M9", 256.952, 230.68], ["M9", 256.952, 234.68], ["M9", 256.952, 238.68], ["M9", 256.952, 242.68], ["M9", 256.952, 246.68], ["M9", 260.057, 230.68], ["M9", 260.057, 234.68], ["M9", 260.057, 238.68], ["M9", 260.057, 242.68], ["M9", 260.057, 246.68], ["M9", 263.162, 230.68], ["M9", 263.162, 234.68], ["M9", 263.162, 238.68], ["M9", 263.162, 242.68], ["M9", 263.162, 246.68], ["M9", 266.267, 230.68], ["M9", 266.267, 234.68], ["M9", 266.267, 238.68], ["M9", 266.267, 242.68], ["M9", 266.267, 246.68], ["M9", 303.527, 23.32], ["M9", 303.527, 27.32], ["M9", 303.527, 31.32], ["M9", 303.527, 35.32], ["M9", 303.527, 39.32], ["M9", 306.632, 23.32], ["M9", 306.632, 27.32], ["M9", 306.632, 31.32], ["M9", 306.632, 35.32], ["M9", 306.632, 39.32], ["M9", 309.737, 23.32], ["M9", 309.737, 27.32], ["M9", 309.737, 31.32], ["M9", 309.737, 35.32], ["M9", 309.737, 39.32], ["M9", 312.842, 23.32], ["M9", 312.842, 27.32], ["M9", 312.842, 31.32], ["M9", 312.842, 35.32], ["M9", 312.842, 39.32], ["M9", 315.947, 23.32], ["M9", 315.947, 27.32], ["M9", 315.947, 31.32], ["M9", 315.947, 35.32], ["M9", 315.947, 39.32], ["M9", 303.527, 75.16], ["M9", 303.527, 79.16], ["M9", 303.527, 83.16], ["M9", 303.527, 87.16], ["M9", 303.527, 91.16], ["M9", 306.632, 75.16], ["M9", 306.632, 79.16], ["M9", 306.632, 83.16], ["M9", 306.632, 87.16], ["M9", 306.632, 91.16], ["M9", 309.737, 75.16], ["M9", 309.737, 79.16], ["M9", 309.737, 83.16], ["M9", 309.737, 87.16], ["M9", 309.737, 91.16], ["M9", 312.842, 75.16], ["M9", 312.842, 79.16], ["M9", 312.842, 83.16], ["M9", 312.842, 87.16], ["M9", 312.842, 91.16], ["M9", 315.947, 75.16], ["M9", 315.947, 79.16], ["M9", 315.947, 83.16], ["M9", 315.947, 87.16], ["M9", 315.947, 91.16], ["M9", 303.527, 127], ["M9", 303.527, 131], ["M9", 303.527, 135], ["M9", 303.527, 139], ["M9", 303.527, 143], ["M9", 306.632, 127], ["M9", 306.632, 131], ["M9", 306.632, 135], ["M9", 306.632, 139], ["M9", 306.632, 143], ["M9", 309.737, 127], ["M9", 309.737, 131], ["M9", 309.737, 135], ["M9", 309.737, 139], ["M9", 309.737, 143], ["M9", 312.842, 127], ["M9", 312.842, 131], ["M9", 312.842, 135], ["M9", 312.842, 139], ["M9", 312.842, 143], ["M9", 315.947, 127], ["M9", 315.947, 131], ["M9", 315.947, 135], ["M9", 315.947, 139], ["M9", 315.947, 143], ["M9", 303.527, 178.84], ["M9", 303.527, 182.84], ["M9", 303.527, 186.84], ["M9", 303.527, 190.84], ["M9", 303.527, 194.84], ["M9", 306.632, 178.84], ["M9", 306.632, 182.84], ["M9", 306.632, 186.84], ["M9", 306.632, 190.84], ["M9", 306.632, 194.84], ["M9", 309.737, 178.84], ["M9", 309.737, 182.84], ["M9", 309.737, 186.84], ["M9", 309.737, 190.84], ["M9", 309.737, 194.84], ["M9", 312.842, 178.84], ["M9", 312.842, 182.84], ["M9", 312.842, 186.84], ["M9", 312.842, 190.84], ["M9", 312.842, 194.84], ["M9", 315.947, 178.84], ["M9", 315.947, 182.84], ["M9", 315.947, 186.84], ["M9", 315.947, 190.84], ["M9", 315.947, 194.84], ["M9", 303.527, 230.68], ["M9", 303.527, 234.68], ["M9", 303.527, 238.68], ["M9", 303.527, 242.68], ["M9", 303.527, 246.68], ["M9", 306.632, 230.68], ["M9", 306.632, 234.68], ["M9", 306.632, 238.68], ["M9", 306.632, 242.68], ["M9", 306.632, 246.68], ["M9", 309.737, 230.68], ["M9", 309.737, 234.68], ["M9", 309.737, 238.68], ["M9", 309.737, 242.68], ["M9", 309.737, 246.68], ["M9", 312.842, 230.68], ["M9", 312.842, 234.68], ["M9", 312.842, 238.68], ["M9", 312.842, 242.68], ["M9", 312.842, 246.68], ["M9", 315.947, 230.68], ["M9", 315.947, 234.68], ["M9", 315.947, 238.68], ["M9", 315.947, 242.68], ["M9", 315.947, 246.68], ["M9", 353.207, 23.32], ["M9", 353.207, 27.32], ["M9", 353.207, 31.32], ["M9", 353.207, 35.32], ["M9", 353.207, 39.32], ["M9", 356.312, 23.32], ["M9", 356.312, 27.32], ["M9", 356.312, 31.32], ["M9", 356.312, 35.32], ["M9", 356.312, 39.32], ["M9", 359.417, 23.32], ["M9", 359.417, 27.32], ["M9", 359.417, 31.32], ["M9", 359.417, 35.32], ["M9", 359.417, 39.32], ["M9", 362.522, 23.32], ["M9", 362.522, 27.32], ["M9", 362.522, 31.32], ["M9", 362.522, 35.32], ["M9", 362.522, 39.32], ["M9", 365.627, 23.32], ["M9", 365.627, 27.32], ["M9", 365.627, 31.32], ["M9", 365.627, 35.32], ["M9", 365.627, 39.32], ["M9", 353.207, 75.16], ["M9", 353.207, 79.16], ["M9", 353.207, 83.16], ["M9", 353.207, 87.16], ["M9", 353.207, 91.16], ["M9", 356.312, 75.16], ["M9", 356.312, 79.16], ["M9", 356.312, 83.16], ["M9", 356.312, 87.16], ["M9", 356.312, 91.16], ["M9", 359.417, 75.16], ["M9", 359.417, 79.16], ["M9", 359.417, 83.16], ["M9", 359.417, 87.16], ["M9", 359.417, 91.16], ["M9", 362.522, 75.16], ["M9", 362.522, 79.16], ["M9", 362.522, 83.16], ["M9", 362.522, 87.16], ["M9", 362.522, 91.16], ["M9", 365.627, 75.16], ["M9", 365.627, 79.16], ["M9", 365.627, 83.16], ["M9", 365.627, 87.16], ["M9", 365.627, 91.16], ["M9", 353.207, 127], ["M9", 353.207, 131], ["M9", 353.207, 135], ["M9", 353.207, 139], ["M9", 353.207, 143], ["M9", 356.312, 127], ["M9", 356.312, 131], ["M9", 356.312, 135], ["M9", 356.312, 139], ["M9", 356.312, 143], ["M9", 359.417, 127], ["M9", 359.417, 131], ["M9", 359.417, 135], ["M9", 359.417, 139], ["M9", 359.417, 143], ["M9", 362.522, 127], ["M9", 362.522, 131], ["M9", 362.522, 135], ["M9", 362.522, 139], ["M9", 362.522, 143], ["M9", 365.627, 127], ["M9", 365.627, 131], ["M9", 365.627, 135], ["M9", 365.627, 139], ["M9", 365.627, 143], ["M9", 353.207, 178.84], ["M9", 353.207, 182.84], ["M9", 353.207, 186.84], ["M9", 353.207, 190.84], ["M9", 353.207, 194.84], ["M9", 356.312, 178.84], ["M9", 356.312, 182.84], ["M9", 356.312, 186.84], ["M9", 356.312, 190.84], ["M9", 356.312, 194.84], ["M9", 359.417, 178.84], ["M9", 359.417, 182.84], ["M9", 359.417, 186.84], ["M9", 359.417, 190.84], ["M9", 359.417, 194.84], ["M9", 362.522, 178.84], ["M9", 362.522, 182.84], ["M9", 362.522, 186.84], ["M9", 362.522, 190.84], ["M9", 362.522, 194.84], ["M9", 365.627, 178.84], ["M9", 365.627, 182.84], ["M9", 365.627, 186.84], ["M9", 365.627, 190.84], ["M9", 365.627, 194.84], ["M9", 353.207, 230.68], ["M9", 353.207, 234.68], ["M9", 353.207, 238.68], ["M9", 353.207, 242.68], ["M9", 353.207, 246.68], ["M9", 356.312, 230.68], ["M9", 356.312, 234.68], ["M9", 356.312, 238.68], ["M9", 356.312, 242.68], ["M9", 356.312, 246.68], ["M9", 359.417, 230.68], ["M9", 359.417, 234.68], ["M9", 359.417, 238.68], ["M9", 359.417, 242.68], ["M9", 359.417, 246.68], ["M9", 362.522, 230.68], ["M9", 362.522, 234.68], ["M9", 362.522, 238.68], ["M9", 362.522, 242.68], ["M9", 362.522, 246.68], ["M9", 365.627, 230.68], ["M9", 365.627, 234.68], ["M9", 365.627, 238.68], ["M9", 365.627, 242.68], ["M9", 365.627, 246.68]]
sources.VSS = [["M9", 31.84, 23.32], ["M9", 31.84, 27.32], ["M9", 31.84, 31.32], ["M9", 31.84, 35.32], ["M9", 31.84, 39.32], ["M9", 34.945, 23.32], ["M9", 34.945, 27.32], ["M9", 34.945, 31.32], ["M9", 34.945, 35.32], ["M9", 34.945, 39.32], ["M9", 38.05, 23.32], ["M9", 38.05, 27.32], ["M9", 38.05, 31.32], ["M9", 38.05, 35.32], ["M9", 38.05, 39.32], ["M9", 41.155, 23.32], ["M9", 41.155, 27.32], ["M9", 41.155, 31.32], ["M9", 41.155, 35.32], ["M9", 41.155, 39.32], ["M9", 44.26, 23.32], ["M9", 44.26, 27.32], ["M9", 44.26, 31.32], ["M9", 44.26, 35.32], ["M9", 44.26, 39.32], ["M9", 31.84, 75.16], ["M9", 31.84, 79.16], ["M9", 31.84, 83.16], ["M9", 31.84, 87.16], ["M9", 31.84, 91.16], ["M9", 34.945, 75.16], ["M9", 34.945, 79.16], ["M9", 34.945, 83.16], ["M9", 34.945, 87.16], ["M9", 34.945, 91.16], ["M9", 38.05, 75.16], ["M9", 38.05, 79.16], ["M9", 38.05, 83.16], ["M9", 38.05, 87.16], ["M9", 38.05, 91.16], ["M9", 41.155, 75.16], ["M9", 41.155, 79.16], ["M9", 41.155, 83.16], ["M9", 41.155, 87.16], ["M9", 41.155, 91.16], ["M9", 44.26, 75.16], ["M9", 44.26, 79.16], ["M9", 44.26, 83.16], ["M9", 44.26, 87.16], ["M9", 44.26, 91.16], ["M9", 31.84, 127], ["M9", 31.84, 131], ["M9", 31.84, 135], ["M9", 31.84, 139], ["M9", 31.84, 143], ["M9", 34.945, 127], ["M9", 34.945, 131], ["M9", 34.945, 135], ["M9", 34.945, 139], ["M9", 34.945, 143], ["M9", 38.05, 127], ["M9", 38.05, 131], ["M9", 38.05, 135], ["M9", 38.05, 139], ["M9", 38.05, 143], ["M9", 41.155, 127], ["M9", 41.155, 131], ["M9", 41.155, 135], ["M9", 41.155, 139], ["M9", 41.155, 143], ["M9", 44.26, 127], ["M9", 44.26, 131], ["M9", 44.26, 135], ["M9", 44.26, 139], ["M9", 44.26, 143], ["M9", 31.84, 178.84], ["M9", 31.84, 182.84], ["M9", 31.84, 186.84], ["M9", 31.84, 190.84], ["M9", 31.84, 194.84], ["M9", 34.945, 178.84], ["M9", 34.945, 182.84], ["M9", 34.945, 186.84], ["M9", 34.945, 190.84], ["M9", 34.945, 194.84], ["M9", 38.05, 178.84], ["M9", 38.05, 182.84], ["M9", 38.05, 186.84], ["M9", 38.05, 190.84], ["M9", 38.05, 194.84], ["M9", 41.155, 178.84], ["M9", 41.155, 182.84], ["M9", 41.155, 186.84], ["M9", 41.155, 190.84], ["M9", 41.155, 194.84], ["M9", 44.26, 178.84], ["M9", 44.26, 182.84], ["M9", 44.26, 186.84], ["M9", 44.26, 190.84], ["M9", 44.26, 194.84], ["M9", 31.84, 230.68], ["M9", 31.84, 234.68], ["M9", 31.84, 238.68], ["M9", 31.84, 242.68], ["M9", 31.84, 246.68], ["M9", 34.945, 230.68], ["M9", 34.945, 234.68], ["M9", 34.945, 238.68], ["M9", 34.945, 242.68], ["M9", 34.945, 246.68], ["M9", 38.05, 230.68], ["M9", 38.05, 234.68], ["M9", 38.05, 238.68], ["M9", 38.05, 242.68], ["M9", 38.05, 246.68], ["M9", 41.155, 230.68], ["M9", 41.155, 234.68], ["M9", 41.155, 238.68], ["M9", 41.155, 242.68], ["M9", 41.155, 246.68], ["M9", 44.26, 230.68], ["M9", 44.26, 234.68], ["M9", 44.26, 238.68], ["M9", 44.26, 242.68], ["M9", 44.26, 246.68], ["M9", 81.52, 23.32], ["M9", 81.52, 27.32], ["M9", 81.52, 31.32], ["M9", 81.52, 35.32], ["M9", 81.52, 39.32], ["M9", 84.625, 23.32], ["M9", 84.625, 27.32], ["M9", 84.625, 31.32], ["M9", 84.625, 35.32], ["M9", 84.625, 39.32], ["M9", 87.73, 23.32], ["M9", 87.73, 27.32], ["M9", 87.73, 31.32], ["M9", 87.73, 35.32], ["M9", 87.73, 39.32], ["M9", 90.835, 23.32], ["M9", 90.835, 27.32], ["M9", 90.835, 31.32], ["M9", 90.835, 35.32], ["M9", 90.835, 39.32], ["M9", 93.94, 23.32], ["M9", 93.94, 27.32], ["M9", 93.94, 31.32], ["M9", 93.94, 35.32], ["M9", 93.94, 39.32], ["M9", 81.52, 75.16], ["M9", 81.52, 79.16], ["M9", 81.52, 83.16], ["M9", 81.52, 87.16], ["M9", 81.52, 91.16], ["M9", 84.625, 75.16], ["M9", 84.625, 79.16], ["M9", 84.625, 83.16], ["M9", 84.625, 87.16], ["M9", 84.625, 91.16], ["M9", 87.73, 75.16], ["M9", 87.73, 79.16], ["M9", 87.73, 83.16], ["M9", 87.73, 87.16], ["M9", 87.73, 91.16], ["M9", 90.835, 75.16], ["M9", 90.835, 79.16], ["M9", 90.835, 83.16], ["M9", 90.835, 87.16], ["M9", 90.835, 91.16], ["M9", 93.94, 75.16], ["M9", 93.94, 79.16], ["M9", 93.94, 83.16], ["M9", 93.94, 87.16], ["M9", 93.94, 91.16], ["M9", 81.52, 127], ["M9", 81.52, 131], ["M9", 81.52, 135], ["M9", 81.52, 139], ["M9", 81.52, 143], ["M9", 84.625, 127], ["M9", 84.625, 131], ["M9", 84.625, 135], ["M9", 84.625, 139], ["M9", 84.625, 143], ["M9", 87.73, 127], ["M9", 87.73, 131], ["M9", 87.73, 135], ["M9", 87.73, 139], ["M9", 87.73, 143], ["M9", 90.835, 127], ["M9", 90.835, 131], ["M9", 90.835, 135], ["M9", 90.835, 139], ["M9", 90.835, 143], ["M9", 93.94, 127], ["M9", 93.94, 131], ["M9", 93.94, 135], ["M9", 93.94, 139], ["M9", 93.94, 143], ["M9", 81.52, 178.84], ["M9", 81.52, 182.84], ["M9", 81.52, 186.84], ["M9", 81.52, 190.84], ["M9", 81.52, 194.84], ["M9", 84.625, 178.84], ["M9", 84.625, 182.84], ["M9", 84.625, 186.84], ["M9", 84.625, 190.84], ["M9", 84.625, 194.84], ["M9", 87.73, 178.84], ["M9", 87.73, 182.84], ["M9", 87.73, 186.84], ["M9", 87.73, 190.84], ["M9", 87.73, 194.84], ["M9", 90.835, 178.84], ["M9", 90.835, 182.84], ["M9", 90.835, 186.84], ["M9", 90.835, 190.84], ["M9", 90.835, 194.84], ["M9", 93.94, 178.84], ["M9", 93.94, 182.84], ["M9", 93.94, 186.84], ["M9", 93.94, 190.84], ["M9", 93.94, 194.84], ["M9", 81.52, 230.68], ["M9", 81.52, 234.68], ["M9", 81.52, 238.68], ["M9", 81.52, 242.68], ["M9", 81.52, 246.68], ["M9", 84.625, 230.68], ["M9", 84.625, 234.68], ["M9", 84.625, 238.68], ["M9", 84.625, 242.68], ["M9", 84.625, 246.68], ["M9", 87.73, 230.68], ["M9", 87.73, 234.68], ["M9", 87.73, 238.68], ["M9", 87.73, 242.68], ["M9", 87.73, 246.68], ["M9", 90.835, 230.68], ["M9", 90.835, 234.68], ["M9", 90.835, 238.68], ["M9", 90.835, 242.68], ["M9", 90.835, 246.68], ["M9", 93.94, 230.68], ["M9", 93.94, 234.68], ["M9", 93.94, 238.68], ["M9", 93.94, 242.68], ["M9", 93.94, 246.68], ["M9", 131.2, 23.32], ["M9", 131.2, 27.32], ["M9", 131.2, 31.32], ["M9", 131.2, 35.32], ["M9", 131.2, 39.32], ["M9", 134.305, 23.32], ["M9", 134.305, 27.32], ["M9", 134.305, 31.32], ["M9", 134.305, 35.32], ["M9", 134.305, 39.32], ["M9", 137.41, 23.32], ["M9", 137.41, 27.32], ["M9", 137.41, 31.32], ["M9", 137.41, 35.32], ["M9", 137.41, 39.32], ["M9", 140.515, 23.32], ["M9", 140.515, 27.32], ["M9", 140.515, 31.32], ["M9", 140.515, 35.32], ["M9", 140.515, 39.32], ["M9", 143.62, 23.32], ["M9", 143.62, 27.32], ["M9", 143.62, 31.32], ["M9", 143.62, 35.32], ["M9", 143.62, 39.32], ["M9", 131.2, 75.16], ["M9", 131.2, 79.16], ["M9", 131.2, 83.16], ["M9", 131.2, 87.16], ["M9", 131.2, 91.16], ["M9", 134.305, 75.16], ["M9", 134.305, 79.16], ["M9", 134.305, 83.16], ["M9", 134.305, 87.16], ["M9", 134.305, 91.16], ["M9", 137.41, 75.16], ["M9", 137.41, 79.16], ["M9", 137.41, 83.16], ["M9", 137.41, 87.16], ["M9", 137.41, 91.16], ["M9", 140.515, 75.16], ["M9", 140.515, 79.16], ["M9", 140.515, 83.16], ["M9", 140.515, 87.16], ["M9", 140.515, 91.16], ["M9", 143.62, 75.16], ["M9", 143.62, 79.16], ["M9", 143.62, 83.16], ["M9", 143.62, 87.16], ["M9", 143.62, 91.16], ["M9", 131.2, 127], ["M9", 131.2, 131], ["M9", 131.2, 135], ["M9", 131.2, 139], ["M9", 131.2, 143], ["M9", 134.305, 127], ["M9", 134.305, 131], ["M9", 134.305, 135], ["M9", 134.305, 139], ["M9", 134.305, 143], ["M9", 137.41, 127], ["M9", 137.41, 131], ["M9", 137.41, 135], ["M9", 137.41, 139], ["M9", 137.41, 143], ["M9", 140.515, 127], ["M9", 140.515, 131], ["M9", 140.515, 135], ["M9", 140.515, 139], ["M9", 140.515, 143], ["M9", 143.62, 127], ["M9", 143.62, 131], ["M9", 143.62, 135], ["M9", 143.62, 139], ["M9", 143.62, 143], ["M9", 131.2, 178.84], ["M9", 131.2, 182.84], ["M9", 131.2, 186.84], ["M9", 131.2, 190.84], ["M9", 131.2, 194.84], ["M9", 134.305, 178.84], ["M9", 134.305, 182.84], ["M9", 134.305, 186.84], ["M9", 134.305, 190.84], ["M9", 134.305, 194.84], ["M9", 137.41, 178.84], ["M9", 137.41, 182.84], ["M9", 137.41, 186.84], ["M9", 137.41, 190.84], ["M9", 137.41, 194.84], ["M9", 140.515, 178.84], ["M9", 140.515, 182.84], ["M9", 140.515, 186.84], ["M9", 140.515, 190.84], ["M9", 140.515, 194.84], ["M9", 143.62, 178.84], ["M9", 143.62, 182.84], ["M9", 143.62, 186.84], ["M9", 143.62, 190.84], ["M9", 143.62, 194.84], ["M9", 131.2, 230.68], ["M9", 131.2, 234.68], ["M9", 131.2, 238.68], ["M9", 131.2, 242.68], ["M9", 131.2, 246.68], ["M9", 134.305, 230.68], ["M9", 134.305, 234.68], ["M9", 134.305, 238.68], ["M9", 134.305, 242.68], ["M9", 134.305, 246.68], ["M9", 137.41, 230.68], ["M9", 137.41, 234.68], ["M9", 137.41, 238.68], ["M9", 137.41, 242.68], ["M9", 137.41, 246.68], ["M9", 140.515, 230.68], ["M9", 140.515, 234.68], ["M9", 140.515, 238.68], ["M9", 140.515, 242.68], ["M9", 140.515, 246.68], ["M9", 143.62, 230.68], ["M9", 143.62, 234.68], ["M9", 143.62, 238.68], ["M9", 143.62, 242.68], ["M9", 143.62, 246.68], ["M9", 180.88, 23.32], ["M9", 180.88, 27.32], ["M9", 180.88, 31.32], ["M9", 180.88, 35.32], ["M9", 180.88, 39.32], ["M9", 183.985, 23.32], ["M9", 183.985, 27.32], ["M9", 183.985, 31.32], ["M9", 183.985, 35.32], ["M9", 183.985, 39.32], ["M9", 187.09, 23.32], ["M9", 187.09, 27.32], ["M9", 187.09, 31.32], ["M9", 187.09, 35.32], ["M9", 187.09, 39.32], ["M9", 190.195, 23.32], ["M9", 190.195, 27.32], ["M9", 190.195, 31.32], ["M9", 190.195, 35.32], ["M9", 190.195, 39.32], ["M9", 193.3, 23.32], ["M9", 193.3, 27.32], ["M9", 193.3, 31.32], ["M9", 193.3, 35.32], ["M9", 193.3, 39.32], ["M9", 180.88, 75.16], ["M9", 180.88, 79.16], ["M9", 180.88, 83.16], ["M9", 180.88, 87.16], ["M9", 180.88, 91.16], ["M9", 183.985, 75.16], ["M9", 183.985, 79.16], ["M9", 183.985, 83.16], ["M9", 183.985, 87.16], ["M9", 183.985, 91.16], ["M9", 187.09, 75.16], ["M9", 187.09, 79.16], ["M9", 187.09, 83.16], ["M9", 187.09, 87.16], ["M9", 187.09, 91.16], ["M9", 190.195, 75.16], ["M9", 190.195, 79.16], ["M9", 190.195, 83.16], ["M9", 190.195, 87.16], ["M9", 190.195, 91.16], ["M9", 193.3, 75.16], ["M9", 193.3, 79.16], ["M9", 193.3, 83.16], ["M9", 193.3, 87.16], ["M9", 193.3, 91.16], ["M9", 180.88, 127], ["M9", 180.88, 131], ["M9", 180.88, 135], ["M9", 180.88, 139], ["M9", 180.88, 143], ["M9", 183.985, 127], ["M9", 183.985, 131], ["M9", 183.985, 135], ["M9", 183.985, 139], ["M9", 183.985, 143], ["M9", 187.09, 127], ["M9", 187.09, 131], ["M9", 187.09, 135], ["M9", 187.09, 139], ["M9", 187.09, 143], ["M9", 190.195, 127], ["M9", 190.195, 131], ["M9", 190.195, 135], ["M9", 190.195, 139], ["M9", 190.195, 143], ["M9", 193.3, 127], ["M9", 193.3, 131], ["M9", 193.3, 135], ["M9", 193.3, 139], ["M9", 193.3, 143], ["M9", 180.88, 178.84], ["M9", 180.88, 182.84], ["M9", 180.88, 186.84], ["M9", 180.88, 190.84], ["M9", 180.88, 194.84], ["M9", 183.985, 178.84], ["M9", 183.985, 182.84], ["M9", 183.985, 186.84], ["M9", 183.985, 190.84], ["M9", 183.985, 194.84], ["M9", 187.09, 178.84], ["M9", 187.09, 182.84], ["M9", 187.09, 186.84], ["M9", 187.09, 190.84], ["M9", 187.09, 194.84], ["M9", 190.195, 178.84], ["M9", 190.195, 182.84], ["M9", 190.195, 186.84], ["M9", 190.195, 190.84], ["M9", 190.195, 194.84], ["M9", 193.3, 178.84], ["M9", 193.3, 182.84], ["M9", 193.3, 186.84], ["M9", 193.3, 190.84], ["M9", 193.3, 194.84], ["M9", 180.88, 230.68], ["M9", 180.88, 234.68], ["M9", 180.88, 238.68], ["M9", 180.88, 242.68], ["M9", 180.88, 246.68], ["M9", 183.985, 230.68], ["M9", 183.985, 234.68], ["M9", 183.985, 238.68], ["M9", 183.985, 242.68], ["M9", 183.985, 246.68], ["M9", 187.09, 230.68], ["M9", 187.09, 234.68], ["M9", 187.09, 238.68], ["M9", 187.09, 242.68], ["M9", 187.09, 246.68], ["M9", 190.195, 230.68], ["M9", 190.195, 234.68], ["M9", 190.195, 238.68], ["M9", 190.195, 242.68], ["M9", 190.195, 246.68], ["M9", 193.3, 230.68], ["M9", 193.3, 234.68], ["M9", 193.3, 238.68], ["M9", 193.3, 242.68], ["M9", 193.3, 246.68], ["M9", 230.56, 23.32], ["M9", 230.56, 27.32], ["M9", 230.56, 31.32], ["M9", 230.56, 35.32], ["M9", 230.56, 39.32], ["M9", 233.665, 23.32], ["M9", 233.665, 27.32], ["M9", 233.665, 31.32], ["M9", 233.665, 35.32], ["M9", 233.665, 39.32], ["M9", 236.77, 23.32], ["M9", 236.77, 27.32], ["M9", 236.77, 31.32], ["M9", 236.77, 35.32], ["M9", 236.77, 39.32], ["M9", 239.875, 23.32], ["M9", 239.875, 27.32], ["M9", 239.875, 31.32], ["M9", 239.875, 35.32], ["M9", 239.875, 39.32], ["M9", 242.98, 23.32], ["M9", 242.98, 27.32], ["M9", 242.98, 31.32], ["M9", 242.98, 35.32], ["M9", 242.98, 39.32], ["M9", 230.56, 75.16], ["M9", 230.56, 79.16], ["M9", 230.56, 83.16], ["M9", 230.56, 87.16], ["M9", 230.56, 91.16], ["M9", 233.665, 75.16], ["M9", 233.665, 79.16], ["M9", 233.665, 83.16], ["M9", 233.665, 87.16], ["M9", 233.665, 91.16], ["M9", 236.77, 75.16], ["M9", 236.77, 79.16], ["M9", 236.77, 83.16], ["M9", 236.77, 87.16], ["M9", 236.77, 91.16], ["M9", 239.875, 75.16], ["M9", 239.875, 79.16], ["M9", 239.875, 83.16], ["M9", 239.875, 87.16], ["M9", 239.875, 91.16], ["M9", 242.98, 75.16], ["M9", 242.98, 79.16], ["M9", 242.98, 83.16], ["M9", 242.98, 87.16], ["M9", 242.98, 91.16], ["M9", 230.56, 127], ["M9", 230.56, 131], ["M9", 230.56, 135], ["M9", 230.56, 139], ["M9", 230.56, 143], ["M9", 233.665, 127], ["M9", 233.665, 131], ["M9", 233.665, 135], ["M9", 233.665, 139], ["M9", 233.665, 143], ["M9", 236.77, 127], ["M9", 236.77, 131], ["M9", 236.77, 135], ["M9", 236.77, 139], ["M9", 236.77, 143], ["M9", 239.875, 127], ["M9", 239.875, 131], ["M9", 239.875, 135], ["M9", 239.875, 139], ["M9", 239.875, 143], ["M9", 242.98, 127], ["M9", 242.98, 131], ["M9", 242.98, 135], ["M9", 242.98, 139], ["M9", 242.98, 143], ["M9", 230.56, 178.84], ["M9", 230.56, 182.84], ["M9", 230.56, 186.84], ["M9", 230.56, 190.84], ["M9", 230.56, 194.84], ["M9", 233.665, 178.84], ["M9", 233.665, 182.84], ["M9", 233.665, 186.84], ["M9", 233.665, 190.84], ["M9", 233.665, 194.84], ["M9", 236.77, 178.84], ["M9", 236.77, 182.84], ["M9", 236.77, 186.84], ["M9", 236.77, 190.84], ["M9", 236.77, 194.84], ["M9", 239.875, 178.84], ["M9", 239.875, 182.84], ["M9", 239.875, 186.84], ["M9", 239.875, 190.84], ["M9", 239.875, 194.84], ["M9", 242.98, 178.84], ["M9", 242.98, 182.84], ["M9", 242.98, 186.84], ["M9", 242.98, 190.84], ["M9", 242.98, 194.84], ["M9", 230.56, 230.68], ["M9", 230.56, 234.68], ["M9", 230.56, 238.68], ["M9", 230.56, 242.68], ["M9", 230.56, 246.68], ["M9", 233.665, 230.68], ["M9", 233.665, 234.68], ["M9", 233.665, 238.68], ["M9", 233.665, 242.68], ["M9", 233.665, 246.68], ["M9", 236.77, 230.68], ["M9", 236.77, 234.68], ["M9", 236.77, 238.68], ["M9", 236.77, 242.68], ["M9", 236.77, 246.68], ["M9", 239.875, 230.68], ["M9", 239.875, 234.68], ["M9", 239.875, 238.68], ["M9", 239.875, 242.68], ["M9", 239.875, 246.68], ["M9", 242.98, 230.68], ["M9", 242.98, 234.68], ["M9", 242.98, 238.68], ["M9", 242.98, 242.68], ["M9", 242.98, 246.68], ["M9", 280.24, 23.32], ["M9", 280.24, 27.32], ["M9", 280.24, 31.32], ["M9", 280.24, 35.32], ["M9", 280.24, 39.32], ["M9", 283.345, 23.32], ["M9", 283.345, 27.32], ["M9", 283.345, 31.32], ["M9", 283.345, 35.32], ["M9", 283.345, 39.32], ["M9", 286.45, 23.32], ["M9", 286.45, 27.32], ["M9", 286.45, 31.32], ["M9", 286.45, 35.32], ["M9", 286.45, 39.32], ["M9", 289.555, 23.32], ["M9", 289.555, 27.32], ["M9", 289.555, 31.32], ["M9", 289.555, 35.32], ["M9", 289.555, 39.32], ["M9", 292.66, 23.32], ["M9", 292.66, 27.32], ["M9", 292.66, 31.32], ["M9", 292.66, 35.32], ["M9", 292.66, 39.32], ["M9", 280.24, 75.16], ["M9", 280.24, 79.16], ["M9", 280.24, 83.16], ["M9", 280.24, 87.16], ["M9", 280.24, 91.16], ["M9", 283.345, 75.16], ["M9", 283.345, 79.16], ["M9", 283.345, 83.16], ["M9", 283.345, 87.16], ["M9", 283.345, 91.16], ["M9", 286.45, 75.16], ["M9", 286.45, 79.16], ["M9", 286.45, 83.16], ["M9", 286.45, 87.16], ["M9", 286.45, 91.16], ["M9", 289.555, 75.16], ["M9", 289.555, 79.16], ["M9", 289.555, 83.16], ["M9", 289.555, 87.16], ["M9", 289.555, 91.16], ["M9", 292.66, 75.16], ["M9", 292.66, 79.16], ["M9", 292.66, 83.16], ["M9", 292.66, 87.16], ["M9", 292.66, 91.16], ["M9", 280.24, 127], ["M9", 280.24, 131], ["M9", 280.24, 135], ["M9", 280.24, 139], ["M9", 280.24, 143], ["M9", 283.345, 127], ["M9", 283.345, 131], ["M9", 283.345, 135], ["M9", 283.345, 139], ["M9", 283.345, 143], ["M9", 286.45, 127], ["M9", 286.45, 131], ["M9", 286.45, 135], ["M9", 286.45, 139], ["M9", 286.45, 143], ["M9", 289.555, 127], ["M9", 289.555, 131], ["M9", 289.555, 135], ["M9", 289.555, 139], ["M9", 289.555, 143], ["M9", 292.66, 127], ["M9", 292.66, 131], ["M9", 292.66, 135], ["M9", 292.66, 139], ["M9", 292.66, 143], ["M9", 280.24, 178.84], ["M9", 280.24, 182.84], ["M9", 280.24, 186.84], ["M9", 280.24, 190.84], ["M9", 280.24, 194.84], ["M9", 283.345, 178.84], ["M9", 283.345, 182.84], ["M9", 283.345, 186.84], ["M9", 283.345, 190.84], ["M9", 283.345, 194.84], ["M9", 286.45, 178.84], ["M9", 286.45, 182.84], ["M9", 286.45, 186.84], ["M9", 286.45, 190.84], ["M9", 286.45, 194.84], ["M9", 289.555, 178.84], ["M9", 289.555, 182.84], ["M9", 289.555, 186.84], ["M9", 289.555, 190.84], ["M9", 289.555, 194.84], ["M9", 292.66, 178.84], ["M9", 292.66, 182.84], ["M9", 292.66, 186.84], ["M9", 292.66, 190.84], ["M9", 292.66, 194.84], ["M9", 280.24, 230.68], ["M9", 280.24, 234.68], ["M9", 280.24, 238.68], ["M9", 280.24, 242.68], ["M9", 280.24, 246.68], ["M9", 283.345, 230.68], ["M9", 283.345, 234.68], ["M9", 283.345, 238.68], ["M9", 283.345, 242.68], ["M9", 283.345, 246.68], ["M9", 286.45, 230.68], ["M9", 286.45, 234.68], ["M9", 286.45, 238.68], ["M9", 286.45, 242.68], ["M9", 286.45, 246.68], ["M9", 289.555, 230.68], ["M9", 289.555, 234.68], ["M9", 289.555, 238.68], ["M9", 289.555, 242.68], ["M9", 289.555, 246.68], ["M9", 292.66, 230.68], ["M9", 292.66, 234.68], ["M9", 292.66, 238.68], ["M9", 292.66, 242.68], ["M9", 292.66, 246.68], ["M9", 329.92, 23.32], ["M9", 329.92, 27.32], ["M9", 329.92, 31.32], ["M9", 329.92, 35.32], ["M9", 329.92, 39.32], ["M9", 333.025, 23.32], ["M9", 333.025, 27.32], ["M9", 333.025, 31.32], ["M9", 333.025, 35.32], ["M9", 333.025, 39.32], ["M9", 336.13, 23.32], ["M9", 336.13, 27.32], ["M9", 336.13, 31.32], ["M9", 336.13, 35.32], ["M9", 336.13, 39.32], ["M9", 339.235, 23.32], ["M9", 339.235, 27.32], ["M9", 339.235, 31.32], ["M9", 339.235, 35.32], ["M9", 339.235, 39.32], ["M9", 342.34, 23.32], ["M9", 342.34, 27.32], ["M9", 342.34, 31.32], ["M9", 342.34, 35.32], ["M9", 342.34, 39.32], ["M9", 329.92, 75.16], ["M9", 329.92, 79.16], ["M9", 329.92, 83.16], ["M9", 329.92, 87.16], ["M9", 329.92, 91.16], ["M9", 333.025, 75.16], ["M9", 333.025, 79.16], ["M9", 333.025, 83.16], ["M9", 333.025, 87.16], ["M9", 333.025, 91.16], ["M9", 336.13, 75.16], ["M9", 336.13, 79.16], ["M9", 336.13, 83.16], ["M9", 336.13, 87.16], ["M9", 336.13, 91.16], ["M9", 339.235, 75.16], ["M9", 339.235, 79.16], ["M9", 339.235, 83.16], ["M9", 339.235, 87.16], ["M9", 339.235, 91.16], ["M9", 342.34, 75.16], ["M9", 342.34, 79.16], ["M9", 342.34, 83.16], ["M9", 342.34, 87.16], ["M9", 342.34, 91.16], ["M9", 329.92, 127], ["M9", 329.92, 131], ["M9", 329.92, 135], ["M9", 329.92, 139], ["M9", 329.92, 143], ["M9", 333.025, 127], ["M9", 333.025, 131], ["M9", 333.025, 135], ["M9", 333.025, 139], ["M9", 333.025, 143], ["M9", 336.13, 127], ["M9", 336.13, 131], ["M9", 336.13, 135], ["M9", 336.13, 139], ["M9", 336.13, 143], ["M9", 339.235, 127], ["M9", 339.235, 131], ["M9", 339.235, 135], ["M9", 339.235, 139], ["M9", 339.235, 143], ["M9", 342.34, 127], ["M9", 342.34, 131], ["M9", 342.34, 135], ["M9", 342.34, 139], ["M9", 342.34, 143], ["M9", 329.92, 178.84], ["M9", 329.92, 182.84], ["M9", 329.92, 186.84], ["M9", 329.92, 190.84], ["M9", 329.92, 194.84], ["M9", 333.025, 178.84], ["M9", 333.025, 182.84], ["M9", 333.025, 186.84], ["M9", 333.025, 190.84], ["M9", 333.025, 194.84], ["M9", 336.13, 178.84], ["M9", 336.13, 182.84], ["M9", 336.13, 186.84], ["M9", 336.13, 190.84], ["M9", 336.13, 194.84], ["M9", 339.235, 178.84], ["M9", 339.235, 182.84], ["M9", 339.235, 186.84], ["M9", 339.235, 190.84], ["M9", 339.235, 194.84], ["M9", 342.34, 178.84], ["M9", 342.34, 182.84], ["M9", 342.34, 186.84], ["M9", 342.34, 190.84], ["M9", 342.34, 194.84], ["M9", 329.92, 230.68], ["M9", 329.92, 234.68], ["M9", 329.92, 238.68], ["M9", 329.92, 242.68], ["M9", 329.92, 246.68], ["M9", 333.025, 230.68], ["M9", 333.025, 234.68], ["M9", 333.025, 238.68], ["M9", 333.025, 242.68], ["M9", 333.025, 246.68], ["M9", 336.13, 230.68], ["M9", 336.13, 234.68], ["M9", 336.13, 238.68], ["M9", 336.13, 242.68], ["M9", 336.13, 246.68], ["M9", 339.235, 230.68], ["M9", 339.235, 234.68], ["M9", 339.235, 238.68], ["M9", 339.235, 242.68], ["M9", 339.235, 246.68], ["M9", 342.34, 230.68], ["M9", 342.34, 234.68], ["M9", 342.34, 238.68], ["M9", 342.34, 242.68], ["M9", 342.34, 246.68], ["M9", 379.6, 23.32], ["M9", 379.6, 27.32], ["M9", 379.6, 31.32], ["M9", 379.6, 35.32], ["M9", 379.6, 39.32], ["M9", 382.705, 23.32], ["M9", 382.705, 27.32], ["M9", 382.705, 31.32], ["M9", 382.705, 35.32], ["M9", 382.705, 39.32], ["M9", 385.81, 23.32], ["M9", 385.81, 27.32], ["M9", 385.81, 31.32], ["M9", 385.81, 35.32], ["M9", 385.81, 39.32], ["M9", 388.915, 23.32], ["M9", 388.915, 27.32], ["M9", 388.915, 31.32], ["M9", 388.915, 35.32], ["M9", 388.915, 39.32], ["M9", 392.02, 23.32], ["M9", 392.02, 27.32], ["M9", 392.02, 31.32], ["M9", 392.02, 35.32], ["M9", 392.02, 39.32], ["M9", 379.6, 75.16], ["M9", 379.6, 79.16], ["M9", 379.6, 83.16], ["M9", 379.6, 87.16], ["M9", 379.6, 91.16], ["M9", 382.705, 75.16], ["M9", 382.705, 79.16], ["M9", 382.705, 83.16], ["M9", 382.705, 87.16], ["M9", 382.705, 91.16], ["M9", 385.81, 75.16], ["M9", 385.81, 79.16], ["M9", 385.81, 83.16], ["M9", 385.81, 87.16], ["M9", 385.81, 91.16], ["M9", 388.915, 75.16], ["M9", 388.915, 79.16], ["M9", 388.915, 83.16], ["M9", 388.915, 87.16], ["M9", 388.915, 91.16], ["M9", 392.02, 75.16], ["M9", 392.02, 79.16], ["M9", 392.02, 83.16], ["M9", 392.02, 87.16], ["M9", 392.02, 91.16], ["M9", 379.6, 127], ["M9", 379.6, 131], ["M9", 379.6, 135], ["M9", 379.6, 139], ["M9", 379.6, 143], ["M9", 382.705, 127], ["M9", 382.705, 131], ["M9", 382.705, 135], ["M9", 382.705, 139], ["M9", 382.705, 143], ["M9", 385.81, 127], ["M9", 385.81, 131], ["M9", 385.81, 135], ["M9", 385.81, 139], ["M9", 385.81, 143], ["M9", 388.915, 127], ["M9", 388.915, 131], ["M9", 388.915, 135], ["M9", 388.915, 139], ["M9", 388.915, 143], ["M9", 392.02, 127], ["M9", 392.02, 131], ["M9", 392.02, 135], ["M9", 392.02, 139], ["M9", 392.02, 143], ["M9", 379.6, 178.84], ["M9", 379.6, 182.84], ["M9", 379.6, 186.84], ["M9", 379.6, 190.84], ["M9", 379.6, 194.84], ["M9", 382.705, 178.84], ["M9", 382.705, 182.84], ["M9", 382.705, 186.84], ["M9", 382.705, 190.84], ["M9", 382.705, 194.84], ["M9", 385.81, 178.84], ["M9", 385.81, 182.84], ["M9", 385.81, 186.84], ["M9", 385.81, 190.84], ["M9", 385.81, 194.84], ["M9", 388.915, 178.84], ["M9", 388.915, 182.84], ["M9", 388.915, 186.84], ["M9", 388.915, 190.84], ["M9", 388.915, 194.84], ["M9", 392.02, 178.84], ["M9", 392.02, 182.84], ["M9", 392.02, 186.84], ["M9", 392.02, 190.84], ["M9", 392.02, 194.84], ["M9", 379.6, 230.68], ["M9", 379.6, 234.68], ["M9", 379.6, 238.68], ["M9", 379.6, 242.68], ["M9", 379.6, 246.68], ["M9", 382.705, 230.68], ["M9", 382.705, 234.68], ["M9", 382.705, 238.68], ["M9", 382.705, 242.68], ["M9", 382.705, 246.68], ["M9", 385.81, 230.68], ["M9", 385.81, 234.68], ["M9", 385.81, 238.68], ["M9", 385.81, 242.68], ["M9", 385.81, 246.68], ["M9", 388.915, 230.68], ["M9", 388.915, 234.68], ["M9", 388.915, 238.68], ["M9", 388.915, 242.68], ["M9", 388.915, 246.68], ["M9", 392.02, 230.68], ["M9", 392.02, 234.68], ["M9", 392.02, 238.68], ["M9", 392.02, 242.68], ["M9", 392.02, 246.68]]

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
