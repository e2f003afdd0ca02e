name,figure,value
redstart_dpc,bench_beats_per_cycle,3
redstart_dpc,bench_fault_latency_cycles,9
redstart_dpc,cell_area_um2,19933
redstart_dpc,core_area_um2,48387.7
redstart_dpc,die_area_um2,50318.8
redstart_dpc,excepted_endpoints,4
redstart_dpc,exceptions,8
redstart_dpc,hold_slack_ns,0.000464
redstart_dpc,max_delays_ns,2.127
redstart_dpc,period_ns,0.709
redstart_dpc,power_mw,213.94
redstart_dpc,setup_slack_ns,0.024587
redstart_dpc,synth_cells,89796
redstart_dpc,timed_endpoints,104212
redstart_dpc,wire_length_um,1.17916e+06
