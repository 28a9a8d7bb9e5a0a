set period 690
source constraints/glasgow_qe_clock.sdc
source constraints/glasgow_qe_drive.sdc

# The row's reset reaches the pin through a tap buffer and its wire, which
# took 77 ps at SS in the pair's layout (run r4) out of the 345 ps budget, so
# layout keeps 80 ps more on the reset's path.
set reset_tap_allowance 80
source constraints/glasgow_qe_ports.sdc

# DATA TRANSITION
# Repair works on estimated wires, and detours in detailed routing took a few
# nets from there past the library's 320 ps, so layout aims at 280 ps.
set_max_transition -data_path 280 [get_clocks clk]

# SCAN PORTS
# Layout leaves the scan enable free, unlike the functional mode, so that it
# gets a buffer tree and the shift paths get hold repair. Its tree gets the
# whole functional cycle from the mean clock arrival: with the reset's budget
# of 345 ps, no tree to all 33,000 scan flops met it, and repair after the
# clock tree spent itself on these paths, which the functional mode holds
# constant and the shift mode gives 5 ns.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 250 $scan_inputs
set_input_delay {*}$outside -min $neighbor_early_launch $scan_inputs
set_output_delay {*}$outside -max 250 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
