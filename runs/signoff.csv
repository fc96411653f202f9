name,figure,value
batiste_fst,bench_latency_cycles,19
batiste_fst,bench_samples_per_cycle,8
batiste_fst,cell_area_um2,553792
batiste_fst,core_area_um2,6.22389e+06
batiste_fst,die_area_um2,6.68156e+06
batiste_fst,excepted_endpoints,1028
batiste_fst,exceptions,14
batiste_fst,hold_slack_ns,0.110233
batiste_fst,max_delays_ns,12.698
batiste_fst,period_ns,12.698
batiste_fst,power_mw,111.307
batiste_fst,setup_slack_ns,0.538649
batiste_fst,synth_cells,40719
batiste_fst,timed_endpoints,35604
batiste_fst,wire_length_um,4.20003e+06
