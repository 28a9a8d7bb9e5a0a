kind = "block"
kit = "asap7"
cells = 160000                        # twice the 80,000-cell estimate

[limits]
ir_drop_pct = 1.0                     # half of the 2% per rail; the chip grid above M7 takes the rest

[routing]
top_layer = "M7"                      # M8 and M9 belong to the chip grid
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_64x256 = 2.0

# CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.690
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# CHAIN AND CREDIT PORTS
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
against = "mean"

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
against = "mean"

# RESET
[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.345]
against = "mean"

# THROUGHPUT
[[goal]]
figure = "bench_lanes"
min = 1
max = 5

[[goal]]
figure = "quotient_lane_cycles_per_coefficient"   # 408 / LANES cycles per coefficient, times LANES
value = "bench_cycles_per_coefficient * bench_lanes"
max = 408

# OUTLINE (release 2.0)
[[goal]]
figure = "die_area_um2"                           # 198.72 x 248.40 um: 62% starting utilization of the gated netlist at 1.25 aspect
max = 49400

# POWER AND AREA (releases 1.2 and 2.0)
[[goal]]
figure = "power_mw"                               # workload at TT, each memory at 3 or 2 mW; release 1.1's 69.9 mW and 2 mW for the rebuilt tree
max = 72

[[goal]]
figure = "cell_area_um2"                          # release 1.1's 19,900 um2 less about 300 um2 of hold buffers
max = 19600
