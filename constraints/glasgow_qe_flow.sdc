set period 690
source constraints/glasgow_qe_clock.sdc
source constraints/glasgow_qe_drive.sdc
source constraints/glasgow_qe_ports.sdc

# SCAN PORTS
# Layout leaves the scan enable free, unlike the functional mode, so that it
# gets a buffer tree and the shift paths get hold repair. It comes from the
# chip's test controller with the reset's budget.
set_input_delay {*}$outside -max 345 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 250 $scan_inputs
set_input_delay {*}$outside -min $neighbor_early_launch $scan_inputs
set_output_delay {*}$outside -max 250 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
