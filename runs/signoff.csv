name,figure,value
batiste_fst,bench_latency_cycles,19
batiste_fst,bench_samples_per_cycle,8
batiste_fst,bench_short_samples_per_cycle,8
batiste_fst,cell_area_um2,582399
batiste_fst,core_area_um2,6.22389e+06
batiste_fst,die_area_um2,6.68156e+06
batiste_fst,excepted_endpoints,1028
batiste_fst,exceptions,14
batiste_fst,hold_slack_ns,0.06082
batiste_fst,max_delays_ns,12.698
batiste_fst,period_ns,12.698
batiste_fst,power_mw,116.047
batiste_fst,setup_slack_ns,0.405852
batiste_fst,synth_cells,44025
batiste_fst,timed_endpoints,35882
batiste_fst,wire_length_um,4.50786e+06
