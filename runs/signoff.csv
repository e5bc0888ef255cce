name,figure,value
acq_engine,bench_block_cycles,4162
acq_engine,bench_butterflies,1
acq_engine,bench_period_cycles,22272
acq_engine,cell_area_um2,900496
acq_engine,core_area_um2,3.7731e+06
acq_engine,die_area_um2,3.86338e+06
acq_engine,excepted_endpoints,182
acq_engine,exceptions,14
acq_engine,hold_slack_ns,-0.071615
acq_engine,max_delays_ns,7
acq_engine,period_cycle_product,22272
acq_engine,period_ns,7.405
acq_engine,setup_slack_ns,0.032649
acq_engine,synth_cells,47627
acq_engine,timed_endpoints,28710
acq_engine,wire_length_um,3.19504e+06
