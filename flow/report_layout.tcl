# DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/port_registers.tcl
file mkdir $::env(REPORTS)
set stage $::env(STAGE)

# FUNCTIONAL MODE AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
switch $::env(PARASITICS) {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extraction {
        # The extracted values are read back for each corner, since the
        # extractor annotates one corner only.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        write_spef $::env(REPORTS)/${stage}.spef
        read_spef -corner slow $::env(REPORTS)/${stage}.spef
        read_spef -corner fast $::env(REPORTS)/${stage}.spef
    }
    default {
        error "Report: unknown parasitics $::env(PARASITICS)"
    }
}

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $::env(REPORTS)/${stage}_func_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $::env(REPORTS)/${stage}_func_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/${stage}_func_electrical.rpt
report_clock_latency > $::env(REPORTS)/${stage}_clock_latency.rpt

# CLOCK LATENCY BY GROUP
# Late arrival at the slow corner, derates included.
set block [ord::get_db_block]
set die [$block getDieArea]
set groups {west {} east {} south {} memories {} others {}}
set port_registers {}
foreach path [port_register_paths $block] {
    lassign $path bterm cells registers
    set pin [$bterm getBBox]
    if {[$pin xMin] <= [$die xMin]} {
        set side west
    } elseif {[$pin xMax] >= [$die xMax]} {
        set side east
    } else {
        set side south
    }
    foreach register $registers {
        dict set port_registers [string map {\\ {}} [$register getName]] $side
    }
}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name [get_property $pin instance]]
    if {[dict exists $port_registers $name]} {
        dict lappend groups [dict get $port_registers $name] $pin
    } elseif {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
        dict lappend groups memories $pin
    } else {
        dict lappend groups others $pin
    }
}
set low_all 1e9
set high_all -1e9
dict for {group pins} $groups {
    if {[llength $pins] == 0} {
        error "Report: no clock pins in group $group"
    }
    set low 1e9
    set high -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    set low_all [expr {min($low_all, $low)}]
    set high_all [expr {max($high_all, $high)}]
    puts [format "latency %s: %d clock pins, %.1f to %.1f ps" $group [llength $pins] $low $high]
}
puts [format "latency all: %.1f to %.1f ps, spread %.1f ps" $low_all $high_all [expr {$high_all - $low_all}]]

# SUMMARY
puts "electrical slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
