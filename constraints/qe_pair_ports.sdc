# PORT ELECTRICAL
# The outer ports are the west instance's west pins and the east instance's
# east pins, so they face the same neighbors as the block's.
set chain_inputs [get_ports {cmd_in_valid cmd_in_header* cmd_in_payload* cmd_out_credit res_in_valid res_in_header* res_in_payload* res_out_credit}]
set chain_outputs [get_ports {cmd_out_valid cmd_out_header* cmd_out_payload* cmd_in_credit res_out_valid res_out_header* res_out_payload* res_in_credit}]
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $chain_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
set_load 2.0 $chain_outputs
set_load 2.0 $scan_outputs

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

# The budgets count from the mean clock arrival at the instances' registers,
# as the block's do. Timed flat, the helper finds those registers. Timed with
# the block's Liberty models, which hide them, the budgets count from the
# west instance's clock pin, shifted by the block's own mean arrival at that
# model's corner, which the block's views hand off. Flat, the timer takes the
# reference register's late arrival in setup checks and its early one in
# hold checks, so the shift is the block's mean late or mean early arrival.
# These carry the derates and spread further apart than the derates alone.
set late_shift 0
set early_shift 0
set model [get_libs -quiet glasgow_qe_*]
if {[llength $model] > 1} {
    error "pair constraints: more than one glasgow_qe timing model loaded"
}
if {[llength $model] == 1} {
    # The arrival comes from the folder of the model that is loaded, so both
    # are figures of one hand-off.
    set views [file dirname [get_property $model filename]]
    set arrival_file [file join $views glasgow_qe_arrival.tcl]
    if {![file exists $arrival_file]} {
        error "pair constraints: no glasgow_qe_arrival.tcl beside the timing model in $views"
    }
    unset -nocomplain block_clock_arrival block_clock_arrival_early block_clock_arrival_late
    source $arrival_file
    set model_corner [string range [get_name $model] [string length glasgow_qe_] end]
    if {![info exists block_clock_arrival_late($model_corner)] || ![info exists block_clock_arrival_early($model_corner)]} {
        error "pair constraints: $arrival_file gives no early and late arrival at corner $model_corner"
    }
    set late_shift $block_clock_arrival_late($model_corner)
    set early_shift $block_clock_arrival_early($model_corner)
    set outside [list -clock clk -reference_pin [get_pins u_west/clk]]
}

# The abutted neighbor's port register can launch about 30 ps before the mean
# at FF, so inputs may change that early. Outputs keep a minimum of 0, because
# the neighbor's inputs already allow for that early launch.
set neighbor_early_launch -30

# CHAIN AND CREDIT PORTS
set_input_delay {*}$outside -max [expr {250 + $late_shift}] $chain_inputs
set_input_delay {*}$outside -min [expr {$neighbor_early_launch + $early_shift}] $chain_inputs
set_output_delay {*}$outside -max [expr {250 - $late_shift}] $chain_outputs
set_output_delay {*}$outside -min [expr {0 - $early_shift}] $chain_outputs

# RESET
set_input_delay {*}$outside -max [expr {345 + $late_shift}] [get_ports rst]
set_input_delay {*}$outside -min [expr {0 + $early_shift}] [get_ports rst]
