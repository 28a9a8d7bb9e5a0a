set period 10000
source constraints/glasgow_qe_clock.sdc
source constraints/glasgow_qe_drive.sdc
source constraints/glasgow_qe_ports.sdc

# SCAN PORTS
# Each side of an abutted scan link and the scan enable's tree get half the
# shift period.
set scan_budget [expr {$period / 2}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min $neighbor_early_launch $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
