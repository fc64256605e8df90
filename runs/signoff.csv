name,figure,value
dve,bench_latency_cycles,6292
dve,bench_segment_cycles,2906
dve,bench_trial_passes,1
dve,cell_area_um2,776130
dve,core_area_um2,2.26671e+06
dve,die_area_um2,2.29261e+06
dve,excepted_endpoints,344
dve,exceptions,15
dve,hold_slack_ns,0.034662
dve,latency_adjusted_cycles,6292
dve,max_delays_ns,8.695
dve,period_ns,8.695
dve,power_mw,43.028
dve,setup_slack_ns,0.593328
dve,synth_cells,37792
dve,timed_endpoints,26674
dve,wire_length_um,1.97098e+06
