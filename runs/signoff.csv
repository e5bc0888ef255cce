name,figure,value
acq_engine,bench_block_cycles,4162
acq_engine,bench_butterflies,1
acq_engine,bench_period_cycles,22272
acq_engine,cell_area_um2,847711
acq_engine,core_area_um2,3.7731e+06
acq_engine,die_area_um2,3.86338e+06
acq_engine,excepted_endpoints,182
acq_engine,exceptions,14
acq_engine,hold_slack_ns,0.063502
acq_engine,max_delays_ns,7
acq_engine,period_cycle_product,22272
acq_engine,period_ns,7.405
acq_engine,power_mw,59.7151
acq_engine,setup_slack_ns,0.176515
acq_engine,synth_cells,48029
acq_engine,timed_endpoints,28782
acq_engine,wire_length_um,3.10919e+06
acq_engine_m1,bench_block_cycles,4162
acq_engine_m1,bench_butterflies,1
acq_engine_m1,bench_period_cycles,22272
acq_engine_m1,cell_area_um2,847708
acq_engine_m1,core_area_um2,3.7731e+06
acq_engine_m1,die_area_um2,3.86338e+06
acq_engine_m1,excepted_endpoints,182
acq_engine_m1,exceptions,14
acq_engine_m1,hold_slack_ns,0.063502
acq_engine_m1,max_delays_ns,7
acq_engine_m1,period_cycle_product,22272
acq_engine_m1,period_ns,7.187
acq_engine_m1,power_mw,61.4727
acq_engine_m1,setup_slack_ns,0.111927
acq_engine_m1,synth_cells,47899
acq_engine_m1,timed_endpoints,28788
acq_engine_m1,wire_length_um,3.11095e+06
acq_engine_s2,bench_block_cycles,4162
acq_engine_s2,bench_butterflies,1
acq_engine_s2,bench_period_cycles,22272
acq_engine_s2,cell_area_um2,847708
acq_engine_s2,core_area_um2,3.7731e+06
acq_engine_s2,die_area_um2,3.86338e+06
acq_engine_s2,excepted_endpoints,182
acq_engine_s2,exceptions,14
acq_engine_s2,hold_slack_ns,0.063502
acq_engine_s2,max_delays_ns,7
acq_engine_s2,period_cycle_product,22272
acq_engine_s2,period_ns,7.187
acq_engine_s2,power_mw,61.4714
acq_engine_s2,setup_slack_ns,0.111926
acq_engine_s2,synth_cells,55161
acq_engine_s2,timed_endpoints,28782
acq_engine_s2,wire_length_um,3.10918e+06
