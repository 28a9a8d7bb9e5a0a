# PORT GROUPS
set chain_inputs [get_ports {cmd_in_valid cmd_in_header* cmd_in_payload* cmd_out_credit res_in_valid res_in_header* res_in_payload* res_out_credit}]
set chain_outputs [get_ports {cmd_out_valid cmd_out_header* cmd_out_payload* cmd_in_credit res_out_valid res_out_header* res_out_payload* res_in_credit}]
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# MEAN CLOCK ARRIVAL
# The helper lies beside the installed sign-off command. The make flow passes
# its folder in SIGNOFF_HOME, because synthesis follows no links from an SDC.
if {[info exists ::env(SIGNOFF_HOME)]} {
    set signoff_home $::env(SIGNOFF_HOME)
} else {
    set signoff_command [auto_execok signoff]
    while {[file type $signoff_command] eq "link"} {
        set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
    }
    set signoff_home [file dirname [file dirname $signoff_command]]
}
source [file join $signoff_home sdc.tcl]
set outside [at_mean_arrival clk]

# The abutted neighbor's port register can launch about 30 ps before the mean
# at FF, so inputs may change that early. Outputs keep a minimum of 0, because
# the neighbor's inputs already allow for that early launch.
set neighbor_early_launch -30

# CHAIN AND CREDIT PORTS
set_input_delay {*}$outside -max 250 $chain_inputs
set_input_delay {*}$outside -min $neighbor_early_launch $chain_inputs
set_output_delay {*}$outside -max 250 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# RESET
if {![info exists reset_tap_allowance]} {
    set reset_tap_allowance 0
}
set_input_delay {*}$outside -max [expr {345 + $reset_tap_allowance}] [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]
