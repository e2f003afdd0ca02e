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
