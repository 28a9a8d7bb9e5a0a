# DESIGN
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
file mkdir $::env(REPORTS)

# FUNCTIONAL MODE
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(REPORTS)/placed_func_setup.rpt
report_checks -path_delay min -group_path_count 10 > $::env(REPORTS)/placed_func_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/placed_func_electrical.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
