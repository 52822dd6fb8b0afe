name,figure,value
gulbene_tm,bench_deq_per_kcycle,250
gulbene_tm,bench_enq_per_kcycle,250
gulbene_tm,cell_area_um2,346793
gulbene_tm,core_area_um2,6.25308e+06
gulbene_tm,die_area_um2,6.36068e+06
gulbene_tm,excepted_endpoints,318
gulbene_tm,exceptions,14
gulbene_tm,hold_slack_ns,0.030984
gulbene_tm,max_delays_ns,12.8
gulbene_tm,period_ns,12.8
gulbene_tm,power_mw,139.036
gulbene_tm,setup_slack_ns,0.206976
gulbene_tm,synth_cells,31310
gulbene_tm,timed_endpoints,23461
gulbene_tm,wire_length_um,3.55779e+06
gulbene_tm_eco,bench_deq_per_kcycle,250
gulbene_tm_eco,bench_enq_per_kcycle,250
gulbene_tm_eco,cell_area_um2,347722
gulbene_tm_eco,core_area_um2,6.25308e+06
gulbene_tm_eco,die_area_um2,6.36068e+06
gulbene_tm_eco,excepted_endpoints,318
gulbene_tm_eco,exceptions,14
gulbene_tm_eco,hold_slack_ns,0.031094
gulbene_tm_eco,max_delays_ns,12.8
gulbene_tm_eco,period_ns,12.8
gulbene_tm_eco,power_mw,139.046
gulbene_tm_eco,setup_slack_ns,0.044411
gulbene_tm_eco,synth_cells,31054
gulbene_tm_eco,timed_endpoints,23461
gulbene_tm_eco,wire_length_um,3.56893e+06
gulbene_tm_rev3,bench_deq_per_kcycle,250
gulbene_tm_rev3,bench_enq_per_kcycle,250
gulbene_tm_rev3,cell_area_um2,347722
gulbene_tm_rev3,core_area_um2,6.25308e+06
gulbene_tm_rev3,die_area_um2,6.36068e+06
gulbene_tm_rev3,excepted_endpoints,318
gulbene_tm_rev3,exceptions,14
gulbene_tm_rev3,hold_slack_ns,0.031301
gulbene_tm_rev3,max_delays_ns,12.8
gulbene_tm_rev3,period_ns,12.8
gulbene_tm_rev3,power_mw,139.047
gulbene_tm_rev3,setup_slack_ns,0.048265
gulbene_tm_rev3,synth_cells,31120
gulbene_tm_rev3,timed_endpoints,23461
gulbene_tm_rev3,wire_length_um,3.56967e+06
