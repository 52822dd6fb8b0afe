name,figure,value
gulbene_tm,bench_deq_per_kcycle,250
gulbene_tm,bench_enq_per_kcycle,250
gulbene_tm,cell_area_um2,350948
gulbene_tm,core_area_um2,6.25308e+06
gulbene_tm,die_area_um2,6.36068e+06
gulbene_tm,excepted_endpoints,318
gulbene_tm,exceptions,14
gulbene_tm,hold_slack_ns,0.142362
gulbene_tm,max_delays_ns,12.8
gulbene_tm,period_ns,12.8
gulbene_tm,power_mw,139.378
gulbene_tm,setup_slack_ns,0.222256
gulbene_tm,synth_cells,31382
gulbene_tm,timed_endpoints,23599
gulbene_tm,wire_length_um,3.61375e+06
gulbene_tm_eco,bench_deq_per_kcycle,250
gulbene_tm_eco,bench_enq_per_kcycle,250
gulbene_tm_eco,cell_area_um2,351925
gulbene_tm_eco,core_area_um2,6.25308e+06
gulbene_tm_eco,die_area_um2,6.36068e+06
gulbene_tm_eco,excepted_endpoints,318
gulbene_tm_eco,exceptions,14
gulbene_tm_eco,hold_slack_ns,0.142362
gulbene_tm_eco,max_delays_ns,12.8
gulbene_tm_eco,period_ns,12.8
gulbene_tm_eco,power_mw,139.393
gulbene_tm_eco,setup_slack_ns,0.132548
gulbene_tm_eco,synth_cells,31062
gulbene_tm_eco,timed_endpoints,23599
gulbene_tm_eco,wire_length_um,3.62689e+06
gulbene_tm_rev3,bench_deq_per_kcycle,250
gulbene_tm_rev3,bench_enq_per_kcycle,250
gulbene_tm_rev3,cell_area_um2,351925
gulbene_tm_rev3,core_area_um2,6.25308e+06
gulbene_tm_rev3,die_area_um2,6.36068e+06
gulbene_tm_rev3,excepted_endpoints,318
gulbene_tm_rev3,exceptions,14
gulbene_tm_rev3,hold_slack_ns,0.142362
gulbene_tm_rev3,max_delays_ns,12.8
gulbene_tm_rev3,period_ns,12.8
gulbene_tm_rev3,power_mw,139.393
gulbene_tm_rev3,setup_slack_ns,0.134033
gulbene_tm_rev3,synth_cells,31323
gulbene_tm_rev3,timed_endpoints,23599
gulbene_tm_rev3,wire_length_um,3.62736e+06
