set period 690
source constraints/glasgow_qe_clock.sdc

# MODE
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads stay out of the timing models' constraints. A timer can
# count the clock port's driving cell into every arc of a model, about 25 ps
# on this kit, and the chip's timing drives and loads the pins itself.
source constraints/glasgow_qe_ports.sdc

# SCAN PORTS
set_input_delay {*}$outside -max 250 $scan_inputs
set_input_delay {*}$outside -min $neighbor_early_launch $scan_inputs
set_output_delay {*}$outside -max 250 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
