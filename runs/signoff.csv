name,figure,value
glasgow_qe,bench_cycles_per_coefficient,204
glasgow_qe,bench_lanes,2
glasgow_qe,cell_area_um2,19442.2
glasgow_qe,core_area_um2,47660
glasgow_qe,die_area_um2,49362
glasgow_qe,excepted_endpoints,0
glasgow_qe,exceptions,1
glasgow_qe,hold_slack_ns,0.009659
glasgow_qe,period_ns,0.69
glasgow_qe,power_mw,70.0296
glasgow_qe,quotient_lane_cycles_per_coefficient,408
glasgow_qe,setup_slack_ns,0.045487
glasgow_qe,synth_cells,81372
glasgow_qe,timed_endpoints,179031
glasgow_qe,wire_length_um,1.24116e+06
qe_pair,bench_cycles,194166
qe_pair,cell_area_um2,0.69984
qe_pair,core_area_um2,4185.04
qe_pair,die_area_um2,103016
qe_pair,excepted_endpoints,0
qe_pair,exceptions,1
qe_pair,hold_slack_ns,0.007281
qe_pair,period_ns,0.69
qe_pair,power_mw,139.878
qe_pair,setup_slack_ns,0.025158
qe_pair,synth_cells,3
qe_pair,timed_endpoints,3340
qe_pair,wire_length_um,631.332
