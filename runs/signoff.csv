name,figure,value
glasgow_qe,bench_cycles_per_coefficient,204
glasgow_qe,bench_lanes,2
glasgow_qe,cell_area_um2,21281.8
glasgow_qe,core_area_um2,49362
glasgow_qe,die_area_um2,51093.9
glasgow_qe,excepted_endpoints,0
glasgow_qe,exceptions,1
glasgow_qe,hold_slack_ns,0.001623
glasgow_qe,period_ns,0.69
glasgow_qe,power_mw,167.215
glasgow_qe,quotient_lane_cycles_per_coefficient,408
glasgow_qe,setup_slack_ns,0.030492
glasgow_qe,synth_cells,88100
glasgow_qe,timed_endpoints,178537
glasgow_qe,wire_length_um,1.39411e+06
