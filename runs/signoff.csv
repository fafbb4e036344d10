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
