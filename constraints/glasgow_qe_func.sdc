set period 690
source constraints/glasgow_qe_clock.sdc

# MODE
# Functional mode holds the scan enable low, so the scan multiplexers and the
# clock gates' test enables carry no path.
set_case_analysis 0 [get_ports scan_en]

source constraints/glasgow_qe_drive.sdc
source constraints/glasgow_qe_ports.sdc

# SCAN PORTS
# The scan twins abut the neighbor's like the chain ports, and the last flop
# of each chain still toggles its output.
set_input_delay {*}$outside -max 250 $scan_inputs
set_input_delay {*}$outside -min $neighbor_early_launch $scan_inputs
set_output_delay {*}$outside -max 250 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
