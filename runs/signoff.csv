name,figure,value
batiste_fst,bench_latency_cycles,19
batiste_fst,bench_samples_per_cycle,8
batiste_fst,bench_short_samples_per_cycle,8
batiste_fst,bench_sweep_start_ns,56106
batiste_fst,cell_area_um2,734815
batiste_fst,core_area_um2,6.50466e+06
batiste_fst,die_area_um2,6.68156e+06
batiste_fst,excepted_endpoints,1485
batiste_fst,exceptions,16
batiste_fst,hold_slack_ns,0.104819
batiste_fst,max_delays_ns,14.298
batiste_fst,period_ns,12.698
batiste_fst,power_mw,77.1397
batiste_fst,setup_slack_ns,0.133835
batiste_fst,synth_cells,51286
batiste_fst,timed_endpoints,47639
batiste_fst,wire_length_um,5.27206e+06
batiste_fst_eco1,bench_latency_cycles,19
batiste_fst_eco1,bench_samples_per_cycle,8
batiste_fst_eco1,bench_short_samples_per_cycle,8
batiste_fst_eco1,cell_area_um2,581119
batiste_fst_eco1,core_area_um2,6.22389e+06
batiste_fst_eco1,die_area_um2,6.68156e+06
batiste_fst_eco1,excepted_endpoints,1026
batiste_fst_eco1,exceptions,14
batiste_fst_eco1,hold_slack_ns,0.106269
batiste_fst_eco1,max_delays_ns,12.698
batiste_fst_eco1,period_ns,12.698
batiste_fst_eco1,power_mw,116.305
batiste_fst_eco1,setup_slack_ns,0.462891
batiste_fst_eco1,synth_cells,44589
batiste_fst_eco1,timed_endpoints,35885
batiste_fst_eco1,wire_length_um,4.60975e+06
batiste_fst_eco2,bench_latency_cycles,19
batiste_fst_eco2,bench_samples_per_cycle,8
batiste_fst_eco2,bench_short_samples_per_cycle,8
batiste_fst_eco2,cell_area_um2,587714
batiste_fst_eco2,core_area_um2,6.22389e+06
batiste_fst_eco2,die_area_um2,6.68156e+06
batiste_fst_eco2,excepted_endpoints,1028
batiste_fst_eco2,exceptions,14
batiste_fst_eco2,hold_slack_ns,0.110604
batiste_fst_eco2,max_delays_ns,12.698
batiste_fst_eco2,period_ns,12.698
batiste_fst_eco2,power_mw,114.319
batiste_fst_eco2,setup_slack_ns,0.441635
batiste_fst_eco2,synth_cells,44028
batiste_fst_eco2,timed_endpoints,35697
batiste_fst_eco2,wire_length_um,4.39409e+06
batiste_fst_fast,bench_latency_cycles,19
batiste_fst_fast,bench_samples_per_cycle,8
batiste_fst_fast,bench_short_samples_per_cycle,8
batiste_fst_fast,bench_sweep_start_ns,51793
batiste_fst_fast,cell_area_um2,734815
batiste_fst_fast,core_area_um2,6.50466e+06
batiste_fst_fast,die_area_um2,6.68156e+06
batiste_fst_fast,excepted_endpoints,1485
batiste_fst_fast,exceptions,16
batiste_fst_fast,hold_slack_ns,0.104819
batiste_fst_fast,max_delays_ns,13.144
batiste_fst_fast,period_ns,11.544
batiste_fst_fast,power_mw,81.0577
batiste_fst_fast,setup_slack_ns,0.133835
batiste_fst_fast,synth_cells,51286
batiste_fst_fast,timed_endpoints,47639
batiste_fst_fast,wire_length_um,5.27206e+06
