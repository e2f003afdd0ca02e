name,figure,value
redstart_dpc,bench_beats_per_cycle,3
redstart_dpc,bench_fault_latency_cycles,9
redstart_dpc,cell_area_um2,18974.3
redstart_dpc,core_area_um2,48387.7
redstart_dpc,die_area_um2,50318.8
redstart_dpc,excepted_endpoints,4
redstart_dpc,exceptions,8
redstart_dpc,hold_slack_ns,0.002214
redstart_dpc,max_delays_ns,2.127
redstart_dpc,period_ns,0.709
redstart_dpc,power_mw,212.782
redstart_dpc,setup_slack_ns,0.019529
redstart_dpc,synth_cells,88834
redstart_dpc,timed_endpoints,104292
redstart_dpc,wire_length_um,1.13587e+06
redstart_dpc_eco1,bench_beats_per_cycle,3
redstart_dpc_eco1,bench_fault_latency_cycles,9
redstart_dpc_eco1,cell_area_um2,18975.7
redstart_dpc_eco1,core_area_um2,48387.7
redstart_dpc_eco1,die_area_um2,50318.8
redstart_dpc_eco1,excepted_endpoints,4
redstart_dpc_eco1,exceptions,8
redstart_dpc_eco1,hold_slack_ns,0.001977
redstart_dpc_eco1,max_delays_ns,2.127
redstart_dpc_eco1,period_ns,0.709
redstart_dpc_eco1,power_mw,212.792
redstart_dpc_eco1,setup_slack_ns,0.020666
redstart_dpc_eco1,synth_cells,88414
redstart_dpc_eco1,timed_endpoints,104304
redstart_dpc_eco1,wire_length_um,1.13596e+06
