name,figure,value
gulbene_tm,bench_deq_per_kcycle,250
gulbene_tm,bench_enq_per_kcycle,250
gulbene_tm,cell_area_um2,347538
gulbene_tm,core_area_um2,6.25308e+06
gulbene_tm,die_area_um2,6.36068e+06
gulbene_tm,excepted_endpoints,318
gulbene_tm,exceptions,14
gulbene_tm,hold_slack_ns,0.075146
gulbene_tm,max_delays_ns,12.8
gulbene_tm,period_ns,12.8
gulbene_tm,power_mw,141.063
gulbene_tm,setup_slack_ns,0.333744
gulbene_tm,synth_cells,31310
gulbene_tm,timed_endpoints,23461
gulbene_tm,wire_length_um,3.57433e+06
gulbene_tm_eco,bench_deq_per_kcycle,250
gulbene_tm_eco,bench_enq_per_kcycle,250
gulbene_tm_eco,cell_area_um2,348526
gulbene_tm_eco,core_area_um2,6.25308e+06
gulbene_tm_eco,die_area_um2,6.36068e+06
gulbene_tm_eco,excepted_endpoints,318
gulbene_tm_eco,exceptions,14
gulbene_tm_eco,hold_slack_ns,0.074517
gulbene_tm_eco,max_delays_ns,12.8
gulbene_tm_eco,period_ns,12.8
gulbene_tm_eco,power_mw,141.074
gulbene_tm_eco,setup_slack_ns,0.215559
gulbene_tm_eco,synth_cells,31054
gulbene_tm_eco,timed_endpoints,23461
gulbene_tm_eco,wire_length_um,3.5848e+06
gulbene_tm_rev3,bench_deq_per_kcycle,250
gulbene_tm_rev3,bench_enq_per_kcycle,250
gulbene_tm_rev3,cell_area_um2,348526
gulbene_tm_rev3,core_area_um2,6.25308e+06
gulbene_tm_rev3,die_area_um2,6.36068e+06
gulbene_tm_rev3,excepted_endpoints,318
gulbene_tm_rev3,exceptions,14
gulbene_tm_rev3,hold_slack_ns,0.074827
gulbene_tm_rev3,max_delays_ns,12.8
gulbene_tm_rev3,period_ns,12.8
gulbene_tm_rev3,power_mw,141.074
gulbene_tm_rev3,setup_slack_ns,0.215122
gulbene_tm_rev3,synth_cells,31120
gulbene_tm_rev3,timed_endpoints,23461
gulbene_tm_rev3,wire_length_um,3.58566e+06
