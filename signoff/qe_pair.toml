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
# notes. Each rail has a bump every 50.544 um across and 52.704 um up, in
# rows through the blocks' middle row, and each 16 um pad feeds every M9
# strap of its rail under it at five points 4 um apart. The two lists are
# written by
#   python3 scripts/bump_sources.py --die 404.352 263.52 --pitch 50.544 52.704 --vdd 25.272 137.16 --vss 0 137.16 --m9 6.318 1.58 4.739
[power]
sources.VDD = [["M9", 23.693, 23.752], ["M9", 23.693, 27.752], ["M9", 23.693, 31.752], ["M9", 23.693, 35.752], ["M9", 23.693, 39.752], ["M9", 30.011, 23.752], ["M9", 30.011, 27.752], ["M9", 30.011, 31.752], ["M9", 30.011, 35.752], ["M9", 30.011, 39.752], ["M9", 23.693, 76.456], ["M9", 23.693, 80.456], ["M9", 23.693, 84.456], ["M9", 23.693, 88.456], ["M9", 23.693, 92.456], ["M9", 30.011, 76.456], ["M9", 30.011, 80.456], ["M9", 30.011, 84.456], ["M9", 30.011, 88.456], ["M9", 30.011, 92.456], ["M9", 23.693, 129.16], ["M9", 23.693, 133.16], ["M9", 23.693, 137.16], ["M9", 23.693, 141.16], ["M9", 23.693, 145.16], ["M9", 30.011, 129.16], ["M9", 30.011, 133.16], ["M9", 30.011, 137.16], ["M9", 30.011, 141.16], ["M9", 30.011, 145.16], ["M9", 23.693, 181.864], ["M9", 23.693, 185.864], ["M9", 23.693, 189.864], ["M9", 23.693, 193.864], ["M9", 23.693, 197.864], ["M9", 30.011, 181.864], ["M9", 30.011, 185.864], ["M9", 30.011, 189.864], ["M9", 30.011, 193.864], ["M9", 30.011, 197.864], ["M9", 23.693, 234.568], ["M9", 23.693, 238.568], ["M9", 23.693, 242.568], ["M9", 23.693, 246.568], ["M9", 23.693, 250.568], ["M9", 30.011, 234.568], ["M9", 30.011, 238.568], ["M9", 30.011, 242.568], ["M9", 30.011, 246.568], ["M9", 30.011, 250.568], ["M9", 74.237, 23.752], ["M9", 74.237, 27.752], ["M9", 74.237, 31.752], ["M9", 74.237, 35.752], ["M9", 74.237, 39.752], ["M9", 80.555, 23.752], ["M9", 80.555, 27.752], ["M9", 80.555, 31.752], ["M9", 80.555, 35.752], ["M9", 80.555, 39.752], ["M9", 74.237, 76.456], ["M9", 74.237, 80.456], ["M9", 74.237, 84.456], ["M9", 74.237, 88.456], ["M9", 74.237, 92.456], ["M9", 80.555, 76.456], ["M9", 80.555, 80.456], ["M9", 80.555, 84.456], ["M9", 80.555, 88.456], ["M9", 80.555, 92.456], ["M9", 74.237, 129.16], ["M9", 74.237, 133.16], ["M9", 74.237, 137.16], ["M9", 74.237, 141.16], ["M9", 74.237, 145.16], ["M9", 80.555, 129.16], ["M9", 80.555, 133.16], ["M9", 80.555, 137.16], ["M9", 80.555, 141.16], ["M9", 80.555, 145.16], ["M9", 74.237, 181.864], ["M9", 74.237, 185.864], ["M9", 74.237, 189.864], ["M9", 74.237, 193.864], ["M9", 74.237, 197.864], ["M9", 80.555, 181.864], ["M9", 80.555, 185.864], ["M9", 80.555, 189.864], ["M9", 80.555, 193.864], ["M9", 80.555, 197.864], ["M9", 74.237, 234.568], ["M9", 74.237, 238.568], ["M9", 74.237, 242.568], ["M9", 74.237, 246.568], ["M9", 74.237, 250.568], ["M9", 80.555, 234.568], ["M9", 80.555, 238.568], ["M9", 80.555, 242.568], ["M9", 80.555, 246.568], ["M9", 80.555, 250.568], ["M9", 124.781, 23.752], ["M9", 124.781, 27.752], ["M9", 124.781, 31.752], ["M9", 124.781, 35.752], ["M9", 124.781, 39.752], ["M9", 131.099, 23.752], ["M9", 131.099, 27.752], ["M9", 131.099, 31.752], ["M9", 131.099, 35.752], ["M9", 131.099, 39.752], ["M9", 124.781, 76.456], ["M9", 124.781, 80.456], ["M9", 124.781, 84.456], ["M9", 124.781, 88.456], ["M9", 124.781, 92.456], ["M9", 131.099, 76.456], ["M9", 131.099, 80.456], ["M9", 131.099, 84.456], ["M9", 131.099, 88.456], ["M9", 131.099, 92.456], ["M9", 124.781, 129.16], ["M9", 124.781, 133.16], ["M9", 124.781, 137.16], ["M9", 124.781, 141.16], ["M9", 124.781, 145.16], ["M9", 131.099, 129.16], ["M9", 131.099, 133.16], ["M9", 131.099, 137.16], ["M9", 131.099, 141.16], ["M9", 131.099, 145.16], ["M9", 124.781, 181.864], ["M9", 124.781, 185.864], ["M9", 124.781, 189.864], ["M9", 124.781, 193.864], ["M9", 124.781, 197.864], ["M9", 131.099, 181.864], ["M9", 131.099, 185.864], ["M9", 131.099, 189.864], ["M9", 131.099, 193.864], ["M9", 131.099, 197.864], ["M9", 124.781, 234.568], ["M9", 124.781, 238.568], ["M9", 124.781, 242.568], ["M9", 124.781, 246.568], ["M9", 124.781, 250.568], ["M9", 131.099, 234.568], ["M9", 131.099, 238.568], ["M9", 131.099, 242.568], ["M9", 131.099, 246.568], ["M9", 131.099, 250.568], ["M9", 175.325, 23.752], ["M9", 175.325, 27.752], ["M9", 175.325, 31.752], ["M9", 175.325, 35.752], ["M9", 175.325, 39.752], ["M9", 181.643, 23.752], ["M9", 181.643, 27.752], ["M9", 181.643, 31.752], ["M9", 181.643, 35.752], ["M9", 181.643, 39.752], ["M9", 175.325, 76.456], ["M9", 175.325, 80.456], ["M9", 175.325, 84.456], ["M9", 175.325, 88.456], ["M9", 175.325, 92.456], ["M9", 181.643, 76.456], ["M9", 181.643, 80.456], ["M9", 181.643, 84.456], ["M9", 181.643, 88.456], ["M9", 181.643, 92.456], ["M9", 175.325, 129.16], ["M9", 175.325, 133.16], ["M9", 175.325, 137.16], ["M9", 175.325, 141.16], ["M9", 175.325, 145.16], ["M9", 181.643, 129.16], ["M9", 181.643, 133.16], ["M9", 181.643, 137.16], ["M9", 181.643, 141.16], ["M9", 181.643, 145.16], ["M9", 175.325, 181.864], ["M9", 175.325, 185.864], ["M9", 175.325, 189.864], ["M9", 175.325, 193.864], ["M9", 175.325, 197.864], ["M9", 181.643, 181.864], ["M9", 181.643, 185.864], ["M9", 181.643, 189.864], ["M9", 181.643, 193.864], ["M9", 181.643, 197.864], ["M9", 175.325, 234.568], ["M9", 175.325, 238.568], ["M9", 175.325, 242.568], ["M9", 175.325, 246.568], ["M9", 175.325, 250.568], ["M9", 181.643, 234.568], ["M9", 181.643, 238.568], ["M9", 181.643, 242.568], ["M9", 181.643, 246.568], ["M9", 181.643, 250.568], ["M9", 225.869, 23.752], ["M9", 225.869, 27.752], ["M9", 225.869, 31.752], ["M9", 225.869, 35.752], ["M9", 225.869, 39.752], ["M9", 232.187, 23.752], ["M9", 232.187, 27.752], ["M9", 232.187, 31.752], ["M9", 232.187, 35.752], ["M9", 232.187, 39.752], ["M9", 225.869, 76.456], ["M9", 225.869, 80.456], ["M9", 225.869, 84.456], ["M9", 225.869, 88.456], ["M9", 225.869, 92.456], ["M9", 232.187, 76.456], ["M9", 232.187, 80.456], ["M9", 232.187, 84.456], ["M9", 232.187, 88.456], ["M9", 232.187, 92.456], ["M9", 225.869, 129.16], ["M9", 225.869, 133.16], ["M9", 225.869, 137.16], ["M9", 225.869, 141.16], ["M9", 225.869, 145.16], ["M9", 232.187, 129.16], ["M9", 232.187, 133.16], ["M9", 232.187, 137.16], ["M9", 232.187, 141.16], ["M9", 232.187, 145.16], ["M9", 225.869, 181.864], ["M9", 225.869, 185.864], ["M9", 225.869, 189.864], ["M9", 225.869, 193.864], ["M9", 225.869, 197.864], ["M9", 232.187, 181.864], ["M9", 232.187, 185.864], ["M9", 232.187, 189.864], ["M9", 232.187, 193.864], ["M9", 232.187, 197.864], ["M9", 225.869, 234.568], ["M9", 225.869, 238.568], ["M9", 225.869, 242.568], ["M9", 225.869, 246.568], ["M9", 225.869, 250.568], ["M9", 232.187, 234.568], ["M9", 232.187, 238.568], ["M9", 232.187, 242.568], ["M9", 232.187, 246.568], ["M9", 232.187, 250.568], ["M9", 276.413, 23.752], ["M9", 276.413, 27.752], ["M9", 276.413, 31.752], ["M9", 276.413, 35.752], ["M9", 276.413, 39.752], ["M9", 282.731, 23.752], ["M9", 282.731, 27.752], ["M9", 282.731, 31.752], ["M9", 282.731, 35.752], ["M9", 282.731, 39.752], ["M9", 276.413, 76.456], ["M9", 276.413, 80.456], ["M9", 276.413, 84.456], ["M9", 276.413, 88.456], ["M9", 276.413, 92.456], ["M9", 282.731, 76.456], ["M9", 282.731, 80.456], ["M9", 282.731, 84.456], ["M9", 282.731, 88.456], ["M9", 282.731, 92.456], ["M9", 276.413, 129.16], ["M9", 276.413, 133.16], ["M9", 276.413, 137.16], ["M9", 276.413, 141.16], ["M9", 276.413, 145.16], ["M9", 282.731, 129.16], ["M9", 282.731, 133.16], ["M9", 282.731, 137.16], ["M9", 282.731, 141.16], ["M9", 282.731, 145.16], ["M9", 276.413, 181.864], ["M9", 276.413, 185.864], ["M9", 276.413, 189.864], ["M9", 276.413, 193.864], ["M9", 276.413, 197.864], ["M9", 282.731, 181.864], ["M9", 282.731, 185.864], ["M9", 282.731, 189.864], ["M9", 282.731, 193.864], ["M9", 282.731, 197.864], ["M9", 276.413, 234.568], ["M9", 276.413, 238.568], ["M9", 276.413, 242.568], ["M9", 276.413, 246.568], ["M9", 276.413, 250.568], ["M9", 282.731, 234.568], ["M9", 282.731, 238.568], ["M9", 282.731, 242.568], ["M9", 282.731, 246.568], ["M9", 282.731, 250.568], ["M9", 326.957, 23.752], ["M9", 326.957, 27.752], ["M9", 326.957, 31.752], ["M9", 326.957, 35.752], ["M9", 326.957, 39.752], ["M9", 333.275, 23.752], ["M9", 333.275, 27.752], ["M9", 333.275, 31.752], ["M9", 333.275, 35.752], ["M9", 333.275, 39.752], ["M9", 326.957, 76.456], ["M9", 326.957, 80.456], ["M9", 326.957, 84.456], ["M9", 326.957, 88.456], ["M9", 326.957, 92.456], ["M9", 333.275, 76.456], ["M9", 333.275, 80.456], ["M9", 333.275, 84.456], ["M9", 333.275, 88.456], ["M9", 333.275, 92.456], ["M9", 326.957, 129.16], ["M9", 326.957, 133.16], ["M9", 326.957, 137.16], ["M9", 326.957, 141.16], ["M9", 326.957, 145.16], ["M9", 333.275, 129.16], ["M9", 333.275, 133.16], ["M9", 333.275, 137.16], ["M9", 333.275, 141.16], ["M9", 333.275, 145.16], ["M9", 326.957, 181.864], ["M9", 326.957, 185.864], ["M9", 326.957, 189.864], ["M9", 326.957, 193.864], ["M9", 326.957, 197.864], ["M9", 333.275, 181.864], ["M9", 333.275, 185.864], ["M9", 333.275, 189.864], ["M9", 333.275, 193.864], ["M9", 333.275, 197.864], ["M9", 326.957, 234.568], ["M9", 326.957, 238.568], ["M9", 326.957, 242.568], ["M9", 326.957, 246.568], ["M9", 326.957, 250.568], ["M9", 333.275, 234.568], ["M9", 333.275, 238.568], ["M9", 333.275, 242.568], ["M9", 333.275, 246.568], ["M9", 333.275, 250.568], ["M9", 377.501, 23.752], ["M9", 377.501, 27.752], ["M9", 377.501, 31.752], ["M9", 377.501, 35.752], ["M9", 377.501, 39.752], ["M9", 383.819, 23.752], ["M9", 383.819, 27.752], ["M9", 383.819, 31.752], ["M9", 383.819, 35.752], ["M9", 383.819, 39.752], ["M9", 377.501, 76.456], ["M9", 377.501, 80.456], ["M9", 377.501, 84.456], ["M9", 377.501, 88.456], ["M9", 377.501, 92.456], ["M9", 383.819, 76.456], ["M9", 383.819, 80.456], ["M9", 383.819, 84.456], ["M9", 383.819, 88.456], ["M9", 383.819, 92.456], ["M9", 377.501, 129.16], ["M9", 377.501, 133.16], ["M9", 377.501, 137.16], ["M9", 377.501, 141.16], ["M9", 377.501, 145.16], ["M9", 383.819, 129.16], ["M9", 383.819, 133.16], ["M9", 383.819, 137.16], ["M9", 383.819, 141.16], ["M9", 383.819, 145.16], ["M9", 377.501, 181.864], ["M9", 377.501, 185.864], ["M9", 377.501, 189.864], ["M9", 377.501, 193.864], ["M9", 377.501, 197.864], ["M9", 383.819, 181.864], ["M9", 383.819, 185.864], ["M9", 383.819, 189.864], ["M9", 383.819, 193.864], ["M9", 383.819, 197.864], ["M9", 377.501, 234.568], ["M9", 377.501, 238.568], ["M9", 377.501, 242.568], ["M9", 377.501, 246.568], ["M9", 377.501, 250.568], ["M9", 383.819, 234.568], ["M9", 383.819, 238.568], ["M9", 383.819, 242.568], ["M9", 383.819, 246.568], ["M9", 383.819, 250.568]]
sources.VSS = [["M9", 1.58, 23.752], ["M9", 1.58, 27.752], ["M9", 1.58, 31.752], ["M9", 1.58, 35.752], ["M9", 1.58, 39.752], ["M9", 1.58, 76.456], ["M9", 1.58, 80.456], ["M9", 1.58, 84.456], ["M9", 1.58, 88.456], ["M9", 1.58, 92.456], ["M9", 1.58, 129.16], ["M9", 1.58, 133.16], ["M9", 1.58, 137.16], ["M9", 1.58, 141.16], ["M9", 1.58, 145.16], ["M9", 1.58, 181.864], ["M9", 1.58, 185.864], ["M9", 1.58, 189.864], ["M9", 1.58, 193.864], ["M9", 1.58, 197.864], ["M9", 1.58, 234.568], ["M9", 1.58, 238.568], ["M9", 1.58, 242.568], ["M9", 1.58, 246.568], ["M9", 1.58, 250.568], ["M9", 45.806, 23.752], ["M9", 45.806, 27.752], ["M9", 45.806, 31.752], ["M9", 45.806, 35.752], ["M9", 45.806, 39.752], ["M9", 52.124, 23.752], ["M9", 52.124, 27.752], ["M9", 52.124, 31.752], ["M9", 52.124, 35.752], ["M9", 52.124, 39.752], ["M9", 45.806, 76.456], ["M9", 45.806, 80.456], ["M9", 45.806, 84.456], ["M9", 45.806, 88.456], ["M9", 45.806, 92.456], ["M9", 52.124, 76.456], ["M9", 52.124, 80.456], ["M9", 52.124, 84.456], ["M9", 52.124, 88.456], ["M9", 52.124, 92.456], ["M9", 45.806, 129.16], ["M9", 45.806, 133.16], ["M9", 45.806, 137.16], ["M9", 45.806, 141.16], ["M9", 45.806, 145.16], ["M9", 52.124, 129.16], ["M9", 52.124, 133.16], ["M9", 52.124, 137.16], ["M9", 52.124, 141.16], ["M9", 52.124, 145.16], ["M9", 45.806, 181.864], ["M9", 45.806, 185.864], ["M9", 45.806, 189.864], ["M9", 45.806, 193.864], ["M9", 45.806, 197.864], ["M9", 52.124, 181.864], ["M9", 52.124, 185.864], ["M9", 52.124, 189.864], ["M9", 52.124, 193.864], ["M9", 52.124, 197.864], ["M9", 45.806, 234.568], ["M9", 45.806, 238.568], ["M9", 45.806, 242.568], ["M9", 45.806, 246.568], ["M9", 45.806, 250.568], ["M9", 52.124, 234.568], ["M9", 52.124, 238.568], ["M9", 52.124, 242.568], ["M9", 52.124, 246.568], ["M9", 52.124, 250.568], ["M9", 96.35, 23.752], ["M9", 96.35, 27.752], ["M9", 96.35, 31.752], ["M9", 96.35, 35.752], ["M9", 96.35, 39.752], ["M9", 102.668, 23.752], ["M9", 102.668, 27.752], ["M9", 102.668, 31.752], ["M9", 102.668, 35.752], ["M9", 102.668, 39.752], ["M9", 96.35, 76.456], ["M9", 96.35, 80.456], ["M9", 96.35, 84.456], ["M9", 96.35, 88.456], ["M9", 96.35, 92.456], ["M9", 102.668, 76.456], ["M9", 102.668, 80.456], ["M9", 102.668, 84.456], ["M9", 102.668, 88.456], ["M9", 102.668, 92.456], ["M9", 96.35, 129.16], ["M9", 96.35, 133.16], ["M9", 96.35, 137.16], ["M9", 96.35, 141.16], ["M9", 96.35, 145.16], ["M9", 102.668, 129.16], ["M9", 102.668, 133.16], ["M9", 102.668, 137.16], ["M9", 102.668, 141.16], ["M9", 102.668, 145.16], ["M9", 96.35, 181.864], ["M9", 96.35, 185.864], ["M9", 96.35, 189.864], ["M9", 96.35, 193.864], ["M9", 96.35, 197.864], ["M9", 102.668, 181.864], ["M9", 102.668, 185.864], ["M9", 102.668, 189.864], ["M9", 102.668, 193.864], ["M9", 102.668, 197.864], ["M9", 96.35, 234.568], ["M9", 96.35, 238.568], ["M9", 96.35, 242.568], ["M9", 96.35, 246.568], ["M9", 96.35, 250.568], ["M9", 102.668, 234.568], ["M9", 102.668, 238.568], ["M9", 102.668, 242.568], ["M9", 102.668, 246.568], ["M9", 102.668, 250.568], ["M9", 146.894, 23.752], ["M9", 146.894, 27.752], ["M9", 146.894, 31.752], ["M9", 146.894, 35.752], ["M9", 146.894, 39.752], ["M9", 153.212, 23.752], ["M9", 153.212, 27.752], ["M9", 153.212, 31.752], ["M9", 153.212, 35.752], ["M9", 153.212, 39.752], ["M9", 146.894, 76.456], ["M9", 146.894, 80.456], ["M9", 146.894, 84.456], ["M9", 146.894, 88.456], ["M9", 146.894, 92.456], ["M9", 153.212, 76.456], ["M9", 153.212, 80.456], ["M9", 153.212, 84.456], ["M9", 153.212, 88.456], ["M9", 153.212, 92.456], ["M9", 146.894, 129.16], ["M9", 146.894, 133.16], ["M9", 146.894, 137.16], ["M9", 146.894, 141.16], ["M9", 146.894, 145.16], ["M9", 153.212, 129.16], ["M9", 153.212, 133.16], ["M9", 153.212, 137.16], ["M9", 153.212, 141.16], ["M9", 153.212, 145.16], ["M9", 146.894, 181.864], ["M9", 146.894, 185.864], ["M9", 146.894, 189.864], ["M9", 146.894, 193.864], ["M9", 146.894, 197.864], ["M9", 153.212, 181.864], ["M9", 153.212, 185.864], ["M9", 153.212, 189.864], ["M9", 153.212, 193.864], ["M9", 153.212, 197.864], ["M9", 146.894, 234.568], ["M9", 146.894, 238.568], ["M9", 146.894, 242.568], ["M9", 146.894, 246.568], ["M9", 146.894, 250.568], ["M9", 153.212, 234.568], ["M9", 153.212, 238.568], ["M9", 153.212, 242.568], ["M9", 153.212, 246.568], ["M9", 153.212, 250.568], ["M9", 197.438, 23.752], ["M9", 197.438, 27.752], ["M9", 197.438, 31.752], ["M9", 197.438, 35.752], ["M9", 197.438, 39.752], ["M9", 203.756, 23.752], ["M9", 203.756, 27.752], ["M9", 203.756, 31.752], ["M9", 203.756, 35.752], ["M9", 203.756, 39.752], ["M9", 197.438, 76.456], ["M9", 197.438, 80.456], ["M9", 197.438, 84.456], ["M9", 197.438, 88.456], ["M9", 197.438, 92.456], ["M9", 203.756, 76.456], ["M9", 203.756, 80.456], ["M9", 203.756, 84.456], ["M9", 203.756, 88.456], ["M9", 203.756, 92.456], ["M9", 197.438, 129.16], ["M9", 197.438, 133.16], ["M9", 197.438, 137.16], ["M9", 197.438, 141.16], ["M9", 197.438, 145.16], ["M9", 203.756, 129.16], ["M9", 203.756, 133.16], ["M9", 203.756, 137.16], ["M9", 203.756, 141.16], ["M9", 203.756, 145.16], ["M9", 197.438, 181.864], ["M9", 197.438, 185.864], ["M9", 197.438, 189.864], ["M9", 197.438, 193.864], ["M9", 197.438, 197.864], ["M9", 203.756, 181.864], ["M9", 203.756, 185.864], ["M9", 203.756, 189.864], ["M9", 203.756, 193.864], ["M9", 203.756, 197.864], ["M9", 197.438, 234.568], ["M9", 197.438, 238.568], ["M9", 197.438, 242.568], ["M9", 197.438, 246.568], ["M9", 197.438, 250.568], ["M9", 203.756, 234.568], ["M9", 203.756, 238.568], ["M9", 203.756, 242.568], ["M9", 203.756, 246.568], ["M9", 203.756, 250.568], ["M9", 247.982, 23.752], ["M9", 247.982, 27.752], ["M9", 247.982, 31.752], ["M9", 247.982, 35.752], ["M9", 247.982, 39.752], ["M9", 254.3, 23.752], ["M9", 254.3, 27.752], ["M9", 254.3, 31.752], ["M9", 254.3, 35.752], ["M9", 254.3, 39.752], ["M9", 247.982, 76.456], ["M9", 247.982, 80.456], ["M9", 247.982, 84.456], ["M9", 247.982, 88.456], ["M9", 247.982, 92.456], ["M9", 254.3, 76.456], ["M9", 254.3, 80.456], ["M9", 254.3, 84.456], ["M9", 254.3, 88.456], ["M9", 254.3, 92.456], ["M9", 247.982, 129.16], ["M9", 247.982, 133.16], ["M9", 247.982, 137.16], ["M9", 247.982, 141.16], ["M9", 247.982, 145.16], ["M9", 254.3, 129.16], ["M9", 254.3, 133.16], ["M9", 254.3, 137.16], ["M9", 254.3, 141.16], ["M9", 254.3, 145.16], ["M9", 247.982, 181.864], ["M9", 247.982, 185.864], ["M9", 247.982, 189.864], ["M9", 247.982, 193.864], ["M9", 247.982, 197.864], ["M9", 254.3, 181.864], ["M9", 254.3, 185.864], ["M9", 254.3, 189.864], ["M9", 254.3, 193.864], ["M9", 254.3, 197.864], ["M9", 247.982, 234.568], ["M9", 247.982, 238.568], ["M9", 247.982, 242.568], ["M9", 247.982, 246.568], ["M9", 247.982, 250.568], ["M9", 254.3, 234.568], ["M9", 254.3, 238.568], ["M9", 254.3, 242.568], ["M9", 254.3, 246.568], ["M9", 254.3, 250.568], ["M9", 298.526, 23.752], ["M9", 298.526, 27.752], ["M9", 298.526, 31.752], ["M9", 298.526, 35.752], ["M9", 298.526, 39.752], ["M9", 304.844, 23.752], ["M9", 304.844, 27.752], ["M9", 304.844, 31.752], ["M9", 304.844, 35.752], ["M9", 304.844, 39.752], ["M9", 298.526, 76.456], ["M9", 298.526, 80.456], ["M9", 298.526, 84.456], ["M9", 298.526, 88.456], ["M9", 298.526, 92.456], ["M9", 304.844, 76.456], ["M9", 304.844, 80.456], ["M9", 304.844, 84.456], ["M9", 304.844, 88.456], ["M9", 304.844, 92.456], ["M9", 298.526, 129.16], ["M9", 298.526, 133.16], ["M9", 298.526, 137.16], ["M9", 298.526, 141.16], ["M9", 298.526, 145.16], ["M9", 304.844, 129.16], ["M9", 304.844, 133.16], ["M9", 304.844, 137.16], ["M9", 304.844, 141.16], ["M9", 304.844, 145.16], ["M9", 298.526, 181.864], ["M9", 298.526, 185.864], ["M9", 298.526, 189.864], ["M9", 298.526, 193.864], ["M9", 298.526, 197.864], ["M9", 304.844, 181.864], ["M9", 304.844, 185.864], ["M9", 304.844, 189.864], ["M9", 304.844, 193.864], ["M9", 304.844, 197.864], ["M9", 298.526, 234.568], ["M9", 298.526, 238.568], ["M9", 298.526, 242.568], ["M9", 298.526, 246.568], ["M9", 298.526, 250.568], ["M9", 304.844, 234.568], ["M9", 304.844, 238.568], ["M9", 304.844, 242.568], ["M9", 304.844, 246.568], ["M9", 304.844, 250.568], ["M9", 349.07, 23.752], ["M9", 349.07, 27.752], ["M9", 349.07, 31.752], ["M9", 349.07, 35.752], ["M9", 349.07, 39.752], ["M9", 355.388, 23.752], ["M9", 355.388, 27.752], ["M9", 355.388, 31.752], ["M9", 355.388, 35.752], ["M9", 355.388, 39.752], ["M9", 349.07, 76.456], ["M9", 349.07, 80.456], ["M9", 349.07, 84.456], ["M9", 349.07, 88.456], ["M9", 349.07, 92.456], ["M9", 355.388, 76.456], ["M9", 355.388, 80.456], ["M9", 355.388, 84.456], ["M9", 355.388, 88.456], ["M9", 355.388, 92.456], ["M9", 349.07, 129.16], ["M9", 349.07, 133.16], ["M9", 349.07, 137.16], ["M9", 349.07, 141.16], ["M9", 349.07, 145.16], ["M9", 355.388, 129.16], ["M9", 355.388, 133.16], ["M9", 355.388, 137.16], ["M9", 355.388, 141.16], ["M9", 355.388, 145.16], ["M9", 349.07, 181.864], ["M9", 349.07, 185.864], ["M9", 349.07, 189.864], ["M9", 349.07, 193.864], ["M9", 349.07, 197.864], ["M9", 355.388, 181.864], ["M9", 355.388, 185.864], ["M9", 355.388, 189.864], ["M9", 355.388, 193.864], ["M9", 355.388, 197.864], ["M9", 349.07, 234.568], ["M9", 349.07, 238.568], ["M9", 349.07, 242.568], ["M9", 349.07, 246.568], ["M9", 349.07, 250.568], ["M9", 355.388, 234.568], ["M9", 355.388, 238.568], ["M9", 355.388, 242.568], ["M9", 355.388, 246.568], ["M9", 355.388, 250.568], ["M9", 399.614, 23.752], ["M9", 399.614, 27.752], ["M9", 399.614, 31.752], ["M9", 399.614, 35.752], ["M9", 399.614, 39.752], ["M9", 399.614, 76.456], ["M9", 399.614, 80.456], ["M9", 399.614, 84.456], ["M9", 399.614, 88.456], ["M9", 399.614, 92.456], ["M9", 399.614, 129.16], ["M9", 399.614, 133.16], ["M9", 399.614, 137.16], ["M9", 399.614, 141.16], ["M9", 399.614, 145.16], ["M9", 399.614, 181.864], ["M9", 399.614, 185.864], ["M9", 399.614, 189.864], ["M9", 399.614, 193.864], ["M9", 399.614, 197.864], ["M9", 399.614, 234.568], ["M9", 399.614, 238.568], ["M9", 399.614, 242.568], ["M9", 399.614, 246.568], ["M9", 399.614, 250.568]]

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
