set period 10000
source constraints/qe_pair_clock.sdc
source constraints/qe_pair_ports.sdc

# SCAN PORTS
# Each side of an abutted scan link and the scan enable's tap get half the
# shift period.
set scan_budget [expr {$period / 2}]
set_input_delay {*}$outside -max [expr {$scan_budget + $late_shift}] [get_ports scan_en]
set_input_delay {*}$outside -min [expr {0 + $early_shift}] [get_ports scan_en]
set_input_delay {*}$outside -max [expr {$scan_budget + $late_shift}] $scan_inputs
set_input_delay {*}$outside -min [expr {$neighbor_early_launch + $early_shift}] $scan_inputs
set_output_delay {*}$outside -max [expr {$scan_budget - $late_shift}] $scan_outputs
set_output_delay {*}$outside -min [expr {0 - $early_shift}] $scan_outputs
