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
#   python3 scripts/bump_sources.py --die 397.44 259.2 --pitch 49.68 51.84 --vdd 12.42 135.0 --vss 37.26 135.0 --m9 3.105 0.79 2.345 --width 0.936
[power]
sources.VDD = [["M9", 5.45, 23.32], ["M9", 5.45, 27.32], ["M9", 5.45, 31.32], ["M9", 5.45, 35.32], ["M9", 5.45, 39.32], ["M9", 8.555, 23.32], ["M9", 8.555, 27.32], ["M9", 8.555, 31.32], ["M9", 8.555, 35.32], ["M9", 8.555, 39.32], ["M9", 11.66, 23.32], ["M9", 11.66, 27.32], ["M9", 11.66, 31.32], ["M9", 11.66, 35.32], ["M9", 11.66, 39.32], ["M9", 14.765, 23.32], ["M9", 14.765, 27.32], ["M9", 14.765, 31.32], ["M9", 14.765, 35.32], ["M9", 14.765, 39.32], ["M9", 17.87, 23.32], ["M9", 17.87, 27.32], ["M9", 17.87, 31.32], ["M9", 17.87, 35.32], ["M9", 17.87, 39.32], ["M9", 5.45, 75.16], ["M9", 5.45, 79.16], ["M9", 5.45, 83.16], ["M9", 5.45, 87.16], ["M9", 5.45, 91.16], ["M9", 8.555, 75.16], ["M9", 8.555, 79.16], ["M9", 8.555, 83.16], ["M9", 8.555, 87.16], ["M9", 8.555, 91.16], ["M9", 11.66, 75.16], ["M9", 11.66, 79.16], ["M9", 11.66, 83.16], ["M9", 11.66, 87.16], ["M9", 11.66, 91.16], ["M9", 14.765, 75.16], ["M9", 14.765, 79.16], ["M9", 14.765, 83.16], ["M9", 14.765, 87.16], ["M9", 14.765, 91.16], ["M9", 17.87, 75.16], ["M9", 17.87, 79.16], ["M9", 17.87, 83.16], ["M9", 17.87, 87.16], ["M9", 17.87, 91.16], ["M9", 5.45, 127], ["M9", 5.45, 131], ["M9", 5.45, 135], ["M9", 5.45, 139], ["M9", 5.45, 143], ["M9", 8.555, 127], ["M9", 8.555, 131], ["M9", 8.555, 135], ["M9", 8.555, 139], ["M9", 8.555, 143], ["M9", 11.66, 127], ["M9", 11.66, 131], ["M9", 11.66, 135], ["M9", 11.66, 139], ["M9", 11.66, 143], ["M9", 14.765, 127], ["M9", 14.765, 131], ["M9", 14.765, 135], ["M9", 14.765, 139], ["M9", 14.765, 143], ["M9", 17.87, 127], ["M9", 17.87, 131], ["M9", 17.87, 135], ["M9", 17.87, 139], ["M9", 17.87, 143], ["M9", 5.45, 178.84], ["M9", 5.45, 182.84], ["M9", 5.45, 186.84], ["M9", 5.45, 190.84], ["M9", 5.45, 194.84], ["M9", 8.555, 178.84], ["M9", 8.555, 182.84], ["M9", 8.555, 186.84], ["M9", 8.555, 190.84], ["M9", 8.555, 194.84], ["M9", 11.66, 178.84], ["M9", 11.66, 182.84], ["M9", 11.66, 186.84], ["M9", 11.66, 190.84], ["M9", 11.66, 194.84], ["M9", 14.765, 178.84], ["M9", 14.765, 182.84], ["M9", 14.765, 186.84], ["M9", 14.765, 190.84], ["M9", 14.765, 194.84], ["M9", 17.87, 178.84], ["M9", 17.87, 182.84], ["M9", 17.87, 186.84], ["M9", 17.87, 190.84], ["M9", 17.87, 194.84], ["M9", 5.45, 230.68], ["M9", 5.45, 234.68], ["M9", 5.45, 238.68], ["M9", 5.45, 242.68], ["M9", 5.45, 246.68], ["M9", 8.555, 230.68], ["M9", 8.555, 234.68], ["M9", 8.555, 238.68], ["M9", 8.555, 242.68], ["M9", 8.555, 246.68], ["M9", 11.66, 230.68], ["M9", 11.66, 234.68], ["M9", 11.66, 238.68], ["M9", 11.66, 242.68], ["M9", 11.66, 246.68], ["M9", 14.765, 230.68], ["M9", 14.765, 234.68], ["M9", 14.765, 238.68], ["M9", 14.765, 242.68], ["M9", 14.765, 246.68], ["M9", 17.87, 230.68], ["M9", 17.87, 234.68], ["M9", 17.87, 238.68], ["M9", 17.87, 242.68], ["M9", 17.87, 246.68], ["M9", 55.13, 23.32], ["M9", 55.13, 27.32], ["M9", 55.13, 31.32], ["M9", 55.13, 35.32], ["M9", 55.13, 39.32], ["M9", 58.235, 23.32], ["M9", 58.235, 27.32], ["M9", 58.235, 31.32], ["M9", 58.235, 35.32], ["M9", 58.235, 39.32], ["M9", 61.34, 23.32], ["M9", 61.34, 27.32], ["M9", 61.34, 31.32], ["M9", 61.34, 35.32], ["M9", 61.34, 39.32], ["M9", 64.445, 23.32], ["M9", 64.445, 27.32], ["M9", 64.445, 31.32], ["M9", 64.445, 35.32], ["M9", 64.445, 39.32], ["M9", 67.55, 23.32], ["M9", 67.55, 27.32], ["M9", 67.55, 31.32], ["M9", 67.55, 35.32], ["M9", 67.55, 39.32], ["M9", 55.13, 75.16], ["M9", 55.13, 79.16], ["M9", 55.13, 83.16], ["M9", 55.13, 87.16], ["M9", 55.13, 91.16], ["M9", 58.235, 75.16], ["M9", 58.235, 79.16], ["M9", 58.235, 83.16], ["M9", 58.235, 87.16], ["M9", 58.235, 91.16], ["M9", 61.34, 75.16], ["M9", 61.34, 79.16], ["M9", 61.34, 83.16], ["M9", 61.34, 87.16], ["M9", 61.34, 91.16], ["M9", 64.445, 75.16], ["M9", 64.445, 79.16], ["M9", 64.445, 83.16], ["M9", 64.445, 87.16], ["M9", 64.445, 91.16], ["M9", 67.55, 75.16], ["M9", 67.55, 79.16], ["M9", 67.55, 83.16], ["M9", 67.55, 87.16], ["M9", 67.55, 91.16], ["M9", 55.13, 127], ["M9", 55.13, 131], ["M9", 55.13, 135], ["M9", 55.13, 139], ["M9", 55.13, 143], ["M9", 58.235, 127], ["M9", 58.235, 131], ["M9", 58.235, 135], ["M9", 58.235, 139], ["M9", 58.235, 143], ["M9", 61.34, 127], ["M9", 61.34, 131], ["M9", 61.34, 135], ["M9", 61.34, 139], ["M9", 61.34, 143], ["M9", 64.445, 127], ["M9", 64.445, 131], ["M9", 64.445, 135], ["M9", 64.445, 139], ["M9", 64.445, 143], ["M9", 67.55, 127], ["M9", 67.55, 131], ["M9", 67.55, 135], ["M9", 67.55, 139], ["M9", 67.55, 143], ["M9", 55.13, 178.84], ["M9", 55.13, 182.84], ["M9", 55.13, 186.84], ["M9", 55.13, 190.84], ["M9", 55.13, 194.84], ["M9", 58.235, 178.84], ["M9", 58.235, 182.84], ["M9", 58.235, 186.84], ["M9", 58.235, 190.84], ["M9", 58.235, 194.84], ["M9", 61.34, 178.84], ["M9", 61.34, 182.84], ["M9", 61.34, 186.84], ["M9", 61.34, 190.84], ["M9", 61.34, 194.84], ["M9", 64.445, 178.84], ["M9", 64.445, 182.84], ["M9", 64.445, 186.84], ["M9", 64.445, 190.84], ["M9", 64.445, 194.84], ["M9", 67.55, 178.84], ["M9", 67.55, 182.84], ["M9", 67.55, 186.84], ["M9", 67.55, 190.84], ["M9", 67.55, 194.84], ["M9", 55.13, 230.68], ["M9", 55.13, 234.68], ["M9", 55.13, 238.68], ["M9", 55.13, 242.68], ["M9", 55.13, 246.68], ["M9", 58.235, 230.68], ["M9", 58.235, 234.68], ["M9", 58.235, 238.68], ["M9", 58.235, 242.68], ["M9", 58.235, 246.68], ["M9", 61.34, 230.68], ["M9", 61.34, 234.68], ["M9", 61.34, 238.68], ["M9", 61.34, 242.68], ["M9", 61.34, 246.68], ["M9", 64.445, 230.68], ["M9", 64.445, 234.68], ["M9", 64.445, 238.68], ["M9", 64.445, 242.68], ["M9", 64.445, 246.68], ["M9", 67.55, 230.68], ["M9", 67.55, 234.68], ["M9", 67.55, 238.68], ["M9", 67.55, 242.68], ["M9", 67.55, 246.68], ["M9", 104.81, 23.32], ["M9", 104.81, 27.32], ["M9", 104.81, 31.32], ["M9", 104.81, 35.32], ["M9", 104.81, 39.32], ["M9", 107.915, 23.32], ["M9", 107.915, 27.32], ["M9", 107.915, 31.32], ["M9", 107.915, 35.32], ["M9", 107.915, 39.32], ["M9", 111.02, 23.32], ["M9", 111.02, 27.32], ["M9", 111.02, 31.32], ["M9", 111.02, 35.32], ["M9", 111.02, 39.32], ["M9", 114.125, 23.32], ["M9", 114.125, 27.32], ["M9", 114.125, 31.32], ["M9", 114.125, 35.32], ["M9", 114.125, 39.32], ["M9", 117.23, 23.32], ["M9", 117.23, 27.32], ["M9", 117.23, 31.32], ["M9", 117.23, 35.32], ["M9", 117.23, 39.32], ["M9", 104.81, 75.16], ["M9", 104.81, 79.16], ["M9", 104.81, 83.16], ["M9", 104.81, 87.16], ["M9", 104.81, 91.16], ["M9", 107.915, 75.16], ["M9", 107.915, 79.16], ["M9", 107.915, 83.16], ["M9", 107.915, 87.16], ["M9", 107.915, 91.16], ["M9", 111.02, 75.16], ["M9", 111.02, 79.16], ["M9", 111.02, 83.16], ["M9", 111.02, 87.16], ["M9", 111.02, 91.16], ["M9", 114.125, 75.16], ["M9", 114.125, 79.16], ["M9", 114.125, 83.16], ["M9", 114.125, 87.16], ["M9", 114.125, 91.16], ["M9", 117.23, 75.16], ["M9", 117.23, 79.16], ["M9", 117.23, 83.16], ["M9", 117.23, 87.16], ["M9", 117.23, 91.16], ["M9", 104.81, 127], ["M9", 104.81, 131], ["M9", 104.81, 135], ["M9", 104.81, 139], ["M9", 104.81, 143], ["M9", 107.915, 127], ["M9", 107.915, 131], ["M9", 107.915, 135], ["M9", 107.915, 139], ["M9", 107.915, 143], ["M9", 111.02, 127], ["M9", 111.02, 131], ["M9", 111.02, 135], ["M9", 111.02, 139], ["M9", 111.02, 143], ["M9", 114.125, 127], ["M9", 114.125, 131], ["M9", 114.125, 135], ["M9", 114.125, 139], ["M9", 114.125, 143], ["M9", 117.23, 127], ["M9", 117.23, 131], ["M9", 117.23, 135], ["M9", 117.23, 139], ["M9", 117.23, 143], ["M9", 104.81, 178.84], ["M9", 104.81, 182.84], ["M9", 104.81, 186.84], ["M9", 104.81, 190.84], ["M9", 104.81, 194.84], ["M9", 107.915, 178.84], ["M9", 107.915, 182.84], ["M9", 107.915, 186.84], ["M9", 107.915, 190.84], ["M9", 107.915, 194.84], ["M9", 111.02, 178.84], ["M9", 111.02, 182.84], ["M9", 111.02, 186.84], ["M9", 111.02, 190.84], ["M9", 111.02, 194.84], ["M9", 114.125, 178.84], ["M9", 114.125, 182.84], ["M9", 114.125, 186.84], ["M9", 114.125, 190.84], ["M9", 114.125, 194.84], ["M9", 117.23, 178.84], ["M9", 117.23, 182.84], ["M9", 117.23, 186.84], ["M9", 117.23, 190.84], ["M9", 117.23, 194.84], ["M9", 104.81, 230.68], ["M9", 104.81, 234.68], ["M9", 104.81, 238.68], ["M9", 104.81, 242.68], ["M9", 104.81, 246.68], ["M9", 107.915, 230.68], ["M9", 107.915, 234.68], ["M9", 107.915, 238.68], ["M9", 107.915, 242.68], ["M9", 107.915, 246.68], ["M9", 111.02, 230.68], ["M9", 111.02, 234.68], ["M9", 111.02, 238.68], ["M9", 111.02, 242.68], ["M9", 111.02, 246.68], ["M9", 114.125, 230.68], ["M9", 114.125, 234.68], ["M9", 114.125, 238.68], ["M9", 114.125, 242.68], ["M9", 114.125, 246.68], ["M9", 117.23, 230.68], ["M9", 117.23, 234.68], ["M9", 117.23, 238.68], ["M9", 117.23, 242.68], ["M9", 117.23, 246.68], ["M9", 154.49, 23.32], ["M9", 154.49, 27.32], ["M9", 154.49, 31.32], ["M9", 154.49, 35.32], ["M9", 154.49, 39.32], ["M9", 157.595, 23.32], ["M9", 157.595, 27.32], ["M9", 157.595, 31.32], ["M9", 157.595, 35.32], ["M9", 157.595, 39.32], ["M9", 160.7, 23.32], ["M9", 160.7, 27.32], ["M9", 160.7, 31.32], ["M9", 160.7, 35.32], ["M9", 160.7, 39.32], ["M9", 163.805, 23.32], ["M9", 163.805, 27.32], ["M9", 163.805, 31.32], ["M9", 163.805, 35.32], ["M9", 163.805, 39.32], ["M9", 166.91, 23.32], ["M9", 166.91, 27.32], ["M9", 166.91, 31.32], ["M9", 166.91, 35.32], ["M9", 166.91, 39.32], ["M9", 154.49, 75.16], ["M9", 154.49, 79.16], ["M9", 154.49, 83.16], ["M9", 154.49, 87.16], ["M9", 154.49, 91.16], ["M9", 157.595, 75.16], ["M9", 157.595, 79.16], ["M9", 157.595, 83.16], ["M9", 157.595, 87.16], ["M9", 157.595, 91.16], ["M9", 160.7, 75.16], ["M9", 160.7, 79.16], ["M9", 160.7, 83.16], ["M9", 160.7, 87.16], ["M9", 160.7, 91.16], ["M9", 163.805, 75.16], ["M9", 163.805, 79.16], ["M9", 163.805, 83.16], ["M9", 163.805, 87.16], ["M9", 163.805, 91.16], ["M9", 166.91, 75.16], ["M9", 166.91, 79.16], ["M9", 166.91, 83.16], ["M9", 166.91, 87.16], ["M9", 166.91, 91.16], ["M9", 154.49, 127], ["M9", 154.49, 131], ["M9", 154.49, 135], ["M9", 154.49, 139], ["M9", 154.49, 143], ["M9", 157.595, 127], ["M9", 157.595, 131], ["M9", 157.595, 135], ["M9", 157.595, 139], ["M9", 157.595, 143], ["M9", 160.7, 127], ["M9", 160.7, 131], ["M9", 160.7, 135], ["M9", 160.7, 139], ["M9", 160.7, 143], ["M9", 163.805, 127], ["M9", 163.805, 131], ["M9", 163.805, 135], ["M9", 163.805, 139], ["M9", 163.805, 143], ["M9", 166.91, 127], ["M9", 166.91, 131], ["M9", 166.91, 135], ["M9", 166.91, 139], ["M9", 166.91, 143], ["M9", 154.49, 178.84], ["M9", 154.49, 182.84], ["M9", 154.49, 186.84], ["M9", 154.49, 190.84], ["M9", 154.49, 194.84], ["M9", 157.595, 178.84], ["M9", 157.595, 182.84], ["M9", 157.595, 186.84], ["M9", 157.595, 190.84], ["M9", 157.595, 194.84], ["M9", 160.7, 178.84], ["M9", 160.7, 182.84], ["M9", 160.7, 186.84], ["M9", 160.7, 190.84], ["M9", 160.7, 194.84], ["M9", 163.805, 178.84], ["M9", 163.805, 182.84], ["M9", 163.805, 186.84], ["M9", 163.805, 190.84], ["M9", 163.805, 194.84], ["M9", 166.91, 178.84], ["M9", 166.91, 182.84], ["M9", 166.91, 186.84], ["M9", 166.91, 190.84], ["M9", 166.91, 194.84], ["M9", 154.49, 230.68], ["M9", 154.49, 234.68], ["M9", 154.49, 238.68], ["M9", 154.49, 242.68], ["M9", 154.49, 246.68], ["M9", 157.595, 230.68], ["M9", 157.595, 234.68], ["M9", 157.595, 238.68], ["M9", 157.595, 242.68], ["M9", 157.595, 246.68], ["M9", 160.7, 230.68], ["M9", 160.7, 234.68], ["M9", 160.7, 238.68], ["M9", 160.7, 242.68], ["M9", 160.7, 246.68], ["M9", 163.805, 230.68], ["M9", 163.805, 234.68], ["M9", 163.805, 238.68], ["M9", 163.805, 242.68], ["M9", 163.805, 246.68], ["M9", 166.91, 230.68], ["M9", 166.91, 234.68], ["M9", 166.91, 238.68], ["M9", 166.91, 242.68], ["M9", 166.91, 246.68], ["M9", 204.17, 23.32], ["M9", 204.17, 27.32], ["M9", 204.17, 31.32], ["M9", 204.17, 35.32], ["M9", 204.17, 39.32], ["M9", 207.275, 23.32], ["M9", 207.275, 27.32], ["M9", 207.275, 31.32], ["M9", 207.275, 35.32], ["M9", 207.275, 39.32], ["M9", 210.38, 23.32], ["M9", 210.38, 27.32], ["M9", 210.38, 31.32], ["M9", 210.38, 35.32], ["M9", 210.38, 39.32], ["M9", 213.485, 23.32], ["M9", 213.485, 27.32], ["M9", 213.485, 31.32], ["M9", 213.485, 35.32], ["M9", 213.485, 39.32], ["M9", 216.59, 23.32], ["M9", 216.59, 27.32], ["M9", 216.59, 31.32], ["M9", 216.59, 35.32], ["M9", 216.59, 39.32], ["M9", 204.17, 75.16], ["M9", 204.17, 79.16], ["M9", 204.17, 83.16], ["M9", 204.17, 87.16], ["M9", 204.17, 91.16], ["M9", 207.275, 75.16], ["M9", 207.275, 79.16], ["M9", 207.275, 83.16], ["M9", 207.275, 87.16], ["M9", 207.275, 91.16], ["M9", 210.38, 75.16], ["M9", 210.38, 79.16], ["M9", 210.38, 83.16], ["M9", 210.38, 87.16], ["M9", 210.38, 91.16], ["M9", 213.485, 75.16], ["M9", 213.485, 79.16], ["M9", 213.485, 83.16], ["M9", 213.485, 87.16], ["M9", 213.485, 91.16], ["M9", 216.59, 75.16], ["M9", 216.59, 79.16], ["M9", 216.59, 83.16], ["M9", 216.59, 87.16], ["M9", 216.59, 91.16], ["M9", 204.17, 127], ["M9", 204.17, 131], ["M9", 204.17, 135], ["M9", 204.17, 139], ["M9", 204.17, 143], ["M9", 207.275, 127], ["M9", 207.275, 131], ["M9", 207.275, 135], ["M9", 207.275, 139], ["M9", 207.275, 143], ["M9", 210.38, 127], ["M9", 210.38, 131], ["M9", 210.38, 135], ["M9", 210.38, 139], ["M9", 210.38, 143], ["M9", 213.485, 127], ["M9", 213.485, 131], ["M9", 213.485, 135], ["M9", 213.485, 139], ["M9", 213.485, 143], ["M9", 216.59, 127], ["M9", 216.59, 131], ["M9", 216.59, 135], ["M9", 216.59, 139], ["M9", 216.59, 143], ["M9", 204.17, 178.84], ["M9", 204.17, 182.84], ["M9", 204.17, 186.84], ["M9", 204.17, 190.84], ["M9", 204.17, 194.84], ["M9", 207.275, 178.84], ["M9", 207.275, 182.84], ["M9", 207.275, 186.84], ["M9", 207.275, 190.84], ["M9", 207.275, 194.84], ["M9", 210.38, 178.84], ["M9", 210.38, 182.84], ["M9", 210.38, 186.84], ["M9", 210.38, 190.84], ["M9", 210.38, 194.84], ["M9", 213.485, 178.84], ["M9", 213.485, 182.84], ["M9", 213.485, 186.84], ["M9", 213.485, 190.84], ["M9", 213.485, 194.84], ["M9", 216.59, 178.84], ["M9", 216.59, 182.84], ["M9", 216.59, 186.84], ["M9", 216.59, 190.84], ["M9", 216.59, 194.84], ["M9", 204.17, 230.68], ["M9", 204.17, 234.68], ["M9", 204.17, 238.68], ["M9", 204.17, 242.68], ["M9", 204.17, 246.68], ["M9", 207.275, 230.68], ["M9", 207.275, 234.68], ["M9", 207.275, 238.68], ["M9", 207.275, 242.68], ["M9", 207.275, 246.68], ["M9", 210.38, 230.68], ["M9", 210.38, 234.68], ["M9", 210.38, 238.68], ["M9", 210.38, 242.68], ["M9", 210.38, 246.68], ["M9", 213.485, 230.68], ["M9", 213.485, 234.68], ["M9", 213.485, 238.68], ["M9", 213.485, 242.68], ["M9", 213.485, 246.68], ["M9", 216.59, 230.68], ["M9", 216.59, 234.68], ["M9", 216.59, 238.68], ["M9", 216.59, 242.68], ["M9", 216.59, 246.68], ["M9", 253.85, 23.32], ["M9", 253.85, 27.32], ["M9", 253.85, 31.32], ["M9", 253.85, 35.32], ["M9", 253.85, 39.32], ["M9", 256.955, 23.32], ["M9", 256.955, 27.32], ["M9", 256.955, 31.32], ["M9", 256.955, 35.32], ["M9", 256.955, 39.32], ["M9", 260.06, 23.32], ["M9", 260.06, 27.32], ["M9", 260.06, 31.32], ["M9", 260.06, 35.32], ["M9", 260.06, 39.32], ["M9", 263.165, 23.32], ["M9", 263.165, 27.32], ["M9", 263.165, 31.32], ["M9", 263.165, 35.32], ["M9", 263.165, 39.32], ["M9", 266.27, 23.32], ["M9", 266.27, 27.32], ["M9", 266.27, 31.32], ["M9", 266.27, 35.32], ["M9", 266.27, 39.32], ["M9", 253.85, 75.16], ["M9", 253.85, 79.16], ["M9", 253.85, 83.16], ["M9", 253.85, 87.16], ["M9", 253.85, 91.16], ["M9", 256.955, 75.16], ["M9", 256.955, 79.16], ["M9", 256.955, 83.16], ["M9", 256.955, 87.16], ["M9", 256.955, 91.16], ["M9", 260.06, 75.16], ["M9", 260.06, 79.16], ["M9", 260.06, 83.16], ["M9", 260.06, 87.16], ["M9", 260.06, 91.16], ["M9", 263.165, 75.16], ["M9", 263.165, 79.16], ["M9", 263.165, 83.16], ["M9", 263.165, 87.16], ["M9", 263.165, 91.16], ["M9", 266.27, 75.16], ["M9", 266.27, 79.16], ["M9", 266.27, 83.16], ["M9", 266.27, 87.16], ["M9", 266.27, 91.16], ["M9", 253.85, 127], ["M9", 253.85, 131], ["M9", 253.85, 135], ["M9", 253.85, 139], ["M9", 253.85, 143], ["M9", 256.955, 127], ["M9", 256.955, 131], ["M9", 256.955, 135], ["M9", 256.955, 139], ["M9", 256.955, 143], ["M9", 260.06, 127], ["M9", 260.06, 131], ["M9", 260.06, 135], ["M9", 260.06, 139], ["M9", 260.06, 143], ["M9", 263.165, 127], ["M9", 263.165, 131], ["M9", 263.165, 135], ["M9", 263.165, 139], ["M9", 263.165, 143], ["M9", 266.27, 127], ["M9", 266.27, 131], ["M9", 266.27, 135], ["M9", 266.27, 139], ["M9", 266.27, 143], ["M9", 253.85, 178.84], ["M9", 253.85, 182.84], ["M9", 253.85, 186.84], ["M9", 253.85, 190.84], ["M9", 253.85, 194.84], ["M9", 256.955, 178.84], ["M9", 256.955, 182.84], ["M9", 256.955, 186.84], ["M9", 256.955, 190.84], ["M9", 256.955, 194.84], ["M9", 260.06, 178.84], ["M9", 260.06, 182.84], ["M9", 260.06, 186.84], ["M9", 260.06, 190.84], ["M9", 260.06, 194.84], ["M9", 263.165, 178.84], ["M9", 263.165, 182.84], ["M9", 263.165, 186.84], ["M9", 263.165, 190.84], ["M9", 263.165, 194.84], ["M9", 266.27, 178.84], ["M9", 266.27, 182.84], ["M9", 266.27, 186.84], ["M9", 266.27, 190.84], ["M9", 266.27, 194.84], ["M9", 253.85, 230.68], ["M9", 253.85, 234.68], ["M9", 253.85, 238.68], ["M9", 253.85, 242.68], ["M9", 253.85, 246.68], ["M9", 256.955, 230.68], ["M9", 256.955, 234.68], ["M9", 256.955, 238.68], ["M9", 256.955, 242.68], ["M9", 256.955, 246.68], ["M9", 260.06, 230.68], ["M9", 260.06, 234.68], ["M9", 260.06, 238.68], ["M9", 260.06, 242.68], ["M9", 260.06, 246.68], ["M9", 263.165, 230.68], ["M9", 263.165, 234.68], ["M9", 263.165, 238.68], ["M9", 263.165, 242.68], ["M9", 263.165, 246.68], ["M9", 266.27, 230.68], ["M9", 266.27, 234.68], ["M9", 266.27, 238.68], ["M9", 266.27, 242.68], ["M9", 266.27, 246.68], ["M9", 303.53, 23.32], ["M9", 303.53, 27.32], ["M9", 303.53, 31.32], ["M9", 303.53, 35.32], ["M9", 303.53, 39.32], ["M9", 306.635, 23.32], ["M9", 306.635, 27.32], ["M9", 306.635, 31.32], ["M9", 306.635, 35.32], ["M9", 306.635, 39.32], ["M9", 309.74, 23.32], ["M9", 309.74, 27.32], ["M9", 309.74, 31.32], ["M9", 309.74, 35.32], ["M9", 309.74, 39.32], ["M9", 312.845, 23.32], ["M9", 312.845, 27.32], ["M9", 312.845, 31.32], ["M9", 312.845, 35.32], ["M9", 312.845, 39.32], ["M9", 315.95, 23.32], ["M9", 315.95, 27.32], ["M9", 315.95, 31.32], ["M9", 315.95, 35.32], ["M9", 315.95, 39.32], ["M9", 303.53, 75.16], ["M9", 303.53, 79.16], ["M9", 303.53, 83.16], ["M9", 303.53, 87.16], ["M9", 303.53, 91.16], ["M9", 306.635, 75.16], ["M9", 306.635, 79.16], ["M9", 306.635, 83.16], ["M9", 306.635, 87.16], ["M9", 306.635, 91.16], ["M9", 309.74, 75.16], ["M9", 309.74, 79.16], ["M9", 309.74, 83.16], ["M9", 309.74, 87.16], ["M9", 309.74, 91.16], ["M9", 312.845, 75.16], ["M9", 312.845, 79.16], ["M9", 312.845, 83.16], ["M9", 312.845, 87.16], ["M9", 312.845, 91.16], ["M9", 315.95, 75.16], ["M9", 315.95, 79.16], ["M9", 315.95, 83.16], ["M9", 315.95, 87.16], ["M9", 315.95, 91.16], ["M9", 303.53, 127], ["M9", 303.53, 131], ["M9", 303.53, 135], ["M9", 303.53, 139], ["M9", 303.53, 143], ["M9", 306.635, 127], ["M9", 306.635, 131], ["M9", 306.635, 135], ["M9", 306.635, 139], ["M9", 306.635, 143], ["M9", 309.74, 127], ["M9", 309.74, 131], ["M9", 309.74, 135], ["M9", 309.74, 139], ["M9", 309.74, 143], ["M9", 312.845, 127], ["M9", 312.845, 131], ["M9", 312.845, 135], ["M9", 312.845, 139], ["M9", 312.845, 143], ["M9", 315.95, 127], ["M9", 315.95, 131], ["M9", 315.95, 135], ["M9", 315.95, 139], ["M9", 315.95, 143], ["M9", 303.53, 178.84], ["M9", 303.53, 182.84], ["M9", 303.53, 186.84], ["M9", 303.53, 190.84], ["M9", 303.53, 194.84], ["M9", 306.635, 178.84], ["M9", 306.635, 182.84], ["M9", 306.635, 186.84], ["M9", 306.635, 190.84], ["M9", 306.635, 194.84], ["M9", 309.74, 178.84], ["M9", 309.74, 182.84], ["M9", 309.74, 186.84], ["M9", 309.74, 190.84], ["M9", 309.74, 194.84], ["M9", 312.845, 178.84], ["M9", 312.845, 182.84], ["M9", 312.845, 186.84], ["M9", 312.845, 190.84], ["M9", 312.845, 194.84], ["M9", 315.95, 178.84], ["M9", 315.95, 182.84], ["M9", 315.95, 186.84], ["M9", 315.95, 190.84], ["M9", 315.95, 194.84], ["M9", 303.53, 230.68], ["M9", 303.53, 234.68], ["M9", 303.53, 238.68], ["M9", 303.53, 242.68], ["M9", 303.53, 246.68], ["M9", 306.635, 230.68], ["M9", 306.635, 234.68], ["M9", 306.635, 238.68], ["M9", 306.635, 242.68], ["M9", 306.635, 246.68], ["M9", 309.74, 230.68], ["M9", 309.74, 234.68], ["M9", 309.74, 238.68], ["M9", 309.74, 242.68], ["M9", 309.74, 246.68], ["M9", 312.845, 230.68], ["M9", 312.845, 234.68], ["M9", 312.845, 238.68], ["M9", 312.845, 242.68], ["M9", 312.845, 246.68], ["M9", 315.95, 230.68], ["M9", 315.95, 234.68], ["M9", 315.95, 238.68], ["M9", 315.95, 242.68], ["M9", 315.95, 246.68], ["M9", 353.21, 23.32], ["M9", 353.21, 27.32], ["M9", 353.21, 31.32], ["M9", 353.21, 35.32], ["M9", 353.21, 39.32], ["M9", 356.315, 23.32], ["M9", 356.315, 27.32], ["M9", 356.315, 31.32], ["M9", 356.315, 35.32], ["M9", 356.315, 39.32], ["M9", 359.42, 23.32], ["M9", 359.42, 27.32], ["M9", 359.42, 31.32], ["M9", 359.42, 35.32], ["M9", 359.42, 39.32], ["M9", 362.525, 23.32], ["M9", 362.525, 27.32], ["M9", 362.525, 31.32], ["M9", 362.525, 35.32], ["M9", 362.525, 39.32], ["M9", 365.63, 23.32], ["M9", 365.63, 27.32], ["M9", 365.63, 31.32], ["M9", 365.63, 35.32], ["M9", 365.63, 39.32], ["M9", 353.21, 75.16], ["M9", 353.21, 79.16], ["M9", 353.21, 83.16], ["M9", 353.21, 87.16], ["M9", 353.21, 91.16], ["M9", 356.315, 75.16], ["M9", 356.315, 79.16], ["M9", 356.315, 83.16], ["M9", 356.315, 87.16], ["M9", 356.315, 91.16], ["M9", 359.42, 75.16], ["M9", 359.42, 79.16], ["M9", 359.42, 83.16], ["M9", 359.42, 87.16], ["M9", 359.42, 91.16], ["M9", 362.525, 75.16], ["M9", 362.525, 79.16], ["M9", 362.525, 83.16], ["M9", 362.525, 87.16], ["M9", 362.525, 91.16], ["M9", 365.63, 75.16], ["M9", 365.63, 79.16], ["M9", 365.63, 83.16], ["M9", 365.63, 87.16], ["M9", 365.63, 91.16], ["M9", 353.21, 127], ["M9", 353.21, 131], ["M9", 353.21, 135], ["M9", 353.21, 139], ["M9", 353.21, 143], ["M9", 356.315, 127], ["M9", 356.315, 131], ["M9", 356.315, 135], ["M9", 356.315, 139], ["M9", 356.315, 143], ["M9", 359.42, 127], ["M9", 359.42, 131], ["M9", 359.42, 135], ["M9", 359.42, 139], ["M9", 359.42, 143], ["M9", 362.525, 127], ["M9", 362.525, 131], ["M9", 362.525, 135], ["M9", 362.525, 139], ["M9", 362.525, 143], ["M9", 365.63, 127], ["M9", 365.63, 131], ["M9", 365.63, 135], ["M9", 365.63, 139], ["M9", 365.63, 143], ["M9", 353.21, 178.84], ["M9", 353.21, 182.84], ["M9", 353.21, 186.84], ["M9", 353.21, 190.84], ["M9", 353.21, 194.84], ["M9", 356.315, 178.84], ["M9", 356.315, 182.84], ["M9", 356.315, 186.84], ["M9", 356.315, 190.84], ["M9", 356.315, 194.84], ["M9", 359.42, 178.84], ["M9", 359.42, 182.84], ["M9", 359.42, 186.84], ["M9", 359.42, 190.84], ["M9", 359.42, 194.84], ["M9", 362.525, 178.84], ["M9", 362.525, 182.84], ["M9", 362.525, 186.84], ["M9", 362.525, 190.84], ["M9", 362.525, 194.84], ["M9", 365.63, 178.84], ["M9", 365.63, 182.84], ["M9", 365.63, 186.84], ["M9", 365.63, 190.84], ["M9", 365.63, 194.84], ["M9", 353.21, 230.68], ["M9", 353.21, 234.68], ["M9", 353.21, 238.68], ["M9", 353.21, 242.68], ["M9", 353.21, 246.68], ["M9", 356.315, 230.68], ["M9", 356.315, 234.68], ["M9", 356.315, 238.68], ["M9", 356.315, 242.68], ["M9", 356.315, 246.68], ["M9", 359.42, 230.68], ["M9", 359.42, 234.68], ["M9", 359.42, 238.68], ["M9", 359.42, 242.68], ["M9", 359.42, 246.68], ["M9", 362.525, 230.68], ["M9", 362.525, 234.68], ["M9", 362.525, 238.68], ["M9", 362.525, 242.68], ["M9", 362.525, 246.68], ["M9", 365.63, 230.68], ["M9", 365.63, 234.68], ["M9", 365.63, 238.68], ["M9", 365.63, 242.68], ["M9", 365.63, 246.68]]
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
