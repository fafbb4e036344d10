name,figure,value
savu_engine,bench_bist_cycles,5144
savu_engine,bench_cycles_per_bucket,6.98
savu_engine,bench_engine_bucket_cycles,81
savu_engine,bench_full_cycles_per_bucket,20.71
savu_engine,cell_area_um2,444582
savu_engine,core_area_um2,1.23045e+06
savu_engine,die_area_um2,1.26679e+06
savu_engine,excepted_endpoints,0
savu_engine,exceptions,7
savu_engine,hold_slack_ns,0.070487
savu_engine,period_ns,7.407
savu_engine,power_mw,20.4418
savu_engine,setup_slack_ns,0.38941
savu_engine,synth_cells,21054
savu_engine,timed_endpoints,32744
savu_engine,wire_length_um,1.38552e+06
savu_tf,bench_bist_cycles,5144
savu_tf,bench_cycles_per_bucket,6.98
savu_tf,bench_engine_bucket_cycles,81
savu_tf,bench_full_cycles_per_bucket,20.71
savu_tf,cell_area_um2,734155
savu_tf,core_area_um2,8.42547e+06
savu_tf,die_area_um2,8.54441e+06
savu_tf,excepted_endpoints,11266
savu_tf,exceptions,23
savu_tf,hold_slack_ns,0.1299
savu_tf,max_delays_ns,7.4
savu_tf,period_ns,7.407
savu_tf,power_mw,148.741
savu_tf,setup_slack_ns,0.706099
savu_tf,synth_cells,26855
savu_tf,timed_endpoints,59571
savu_tf,wire_length_um,4.77593e+06
savu_tf_eco,bench_bist_cycles,5144
savu_tf_eco,bench_cycles_per_bucket,6.98
savu_tf_eco,bench_engine_bucket_cycles,81
savu_tf_eco,bench_full_cycles_per_bucket,21.81
savu_tf_eco,cell_area_um2,739243
savu_tf_eco,core_area_um2,8.42547e+06
savu_tf_eco,die_area_um2,8.54441e+06
savu_tf_eco,excepted_endpoints,11284
savu_tf_eco,exceptions,23
savu_tf_eco,hold_slack_ns,0.110955
savu_tf_eco,max_delays_ns,7.4
savu_tf_eco,period_ns,7.407
savu_tf_eco,power_mw,148.804
savu_tf_eco,setup_slack_ns,0.495853
savu_tf_eco,synth_cells,28016
savu_tf_eco,timed_endpoints,59625
savu_tf_eco,wire_length_um,4.95272e+06
savu_tf_sync,bench_bist_cycles,5144
savu_tf_sync,bench_cycles_per_bucket,6.98
savu_tf_sync,bench_engine_bucket_cycles,81
savu_tf_sync,bench_full_cycles_per_bucket,21.81
savu_tf_sync,cell_area_um2,735570
savu_tf_sync,core_area_um2,8.42547e+06
savu_tf_sync,die_area_um2,8.54441e+06
savu_tf_sync,excepted_endpoints,11408
savu_tf_sync,exceptions,23
savu_tf_sync,hold_slack_ns,0.12644
savu_tf_sync,max_delays_ns,7.4
savu_tf_sync,period_ns,7.407
savu_tf_sync,power_mw,148.134
savu_tf_sync,setup_slack_ns,0.170513
savu_tf_sync,synth_cells,27564
savu_tf_sync,timed_endpoints,59637
savu_tf_sync,wire_length_um,4.99645e+06
