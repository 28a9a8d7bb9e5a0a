set period 690
source constraints/qe_pair_clock.sdc

# MODE
# Functional mode holds the scan enable low, so the instances' scan
# multiplexers and clock gates' test enables carry no path.
set_case_analysis 0 [get_ports scan_en]

source constraints/qe_pair_ports.sdc

# SCAN PORTS
# The scan twins abut the neighbor's like the chain ports, and the last flop
# of each chain in the east instance still toggles its output.
set_input_delay {*}$outside -max [expr {250 + $late_shift}] $scan_inputs
set_input_delay {*}$outside -min [expr {$neighbor_early_launch + $early_shift}] $scan_inputs
set_output_delay {*}$outside -max [expr {250 - $late_shift}] $scan_outputs
set_output_delay {*}$outside -min [expr {0 - $early_shift}] $scan_outputs
