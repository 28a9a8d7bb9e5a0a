kind = "block"
kit = "asap7"
cells = 20                            # twice the tap strip's own estimate; the two instances are hardened

[limits]
ir_drop_pct = 1.0                     # the chip grid's half of the 2% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"               # M8 and M9 model the chip grid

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
