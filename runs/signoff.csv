name,figure,value
dve,bench_latency_cycles,6291
dve,bench_segment_cycles,2907
dve,bench_trial_passes,1
dve,cell_area_um2,746658
dve,core_area_um2,2.26671e+06
dve,die_area_um2,2.29261e+06
dve,excepted_endpoints,344
dve,exceptions,15
dve,hold_slack_ns,0.010887
dve,latency_adjusted_cycles,6291
dve,max_delays_ns,7.407
dve,period_ns,7.407
dve,power_mw,50.4807
dve,setup_slack_ns,0.123962
dve,synth_cells,37656
dve,timed_endpoints,26674
dve,wire_length_um,1.94854e+06
