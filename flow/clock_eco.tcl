# CLOCK BALANCE ON THE ROUTED LAYOUT
# The tree is balanced on estimated wires, and routing moves single leaves
# against that estimate: layout m2 spread 37.0 ps on the estimate after the
# tree and 65.9 ps extracted after routing. The routed layout is balanced
# again here on its extracted wires, which are read back as the clock tree
# check reads the final SPEF. Only threshold voltages change, so the routing
# stays as it is.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_clock_latency -source 0 [get_clocks clk]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)
unset_timing_derate

# Port registers as the clock tree check counts them: every flop that an
# input port reaches, or that reaches an output port, through logic alone.
set port_registers {}
foreach port [get_ports {cmd_* res_* scan_in* scan_out* rst}] {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs all]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs all]
    }
    foreach pin $pins {
        if {![get_property $pin is_port]} {
            dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
}

source [file join [file dirname [info script]] clock_balance.tcl]
clock_balance::run $::env(CLOCK_BALANCE_SWAPS) $port_registers $::env(CLOCK_PORT_WINDOW) $::env(CLOCK_CAP) $::env(CLOCK_SKEW)
write_db $::env(OUT)
