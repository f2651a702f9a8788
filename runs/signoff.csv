name,figure,value
readout_router,bench_drain_pct,100
readout_router,bench_idle_end_ns,32902
readout_router,bench_idle_start_ns,28644
readout_router,bench_latency_cycles,9
readout_router,bench_load_end_ns,52978
readout_router,bench_load_start_ns,15550
readout_router,cell_area_um2,574259
readout_router,core_area_um2,6.801e+06
readout_router,die_area_um2,6.92359e+06
readout_router,excepted_endpoints,7594
readout_router,exceptions,17
readout_router,hold_slack_ns,0.068775
readout_router,max_delays_ns,8.3
readout_router,period_ns,8.3167
readout_router,power_mw,50.377
readout_router,setup_slack_ns,0.305822
readout_router,synth_cells,17527
readout_router,timed_endpoints,25124
readout_router,wire_length_um,2.84161e+06
readout_router-eco2,bench_drain_pct,100
readout_router-eco2,bench_idle_end_ns,32902
readout_router-eco2,bench_idle_start_ns,28644
readout_router-eco2,bench_latency_cycles,9
readout_router-eco2,bench_load_end_ns,52978
readout_router-eco2,bench_load_start_ns,15550
readout_router-eco2,cell_area_um2,548762
readout_router-eco2,core_area_um2,6.801e+06
readout_router-eco2,die_area_um2,6.92359e+06
readout_router-eco2,excepted_endpoints,7746
readout_router-eco2,exceptions,17
readout_router-eco2,hold_slack_ns,0.099867
readout_router-eco2,max_delays_ns,8.3
readout_router-eco2,period_ns,8.3167
readout_router-eco2,power_mw,50.5515
readout_router-eco2,setup_slack_ns,0.306184
readout_router-eco2,synth_cells,17339
readout_router-eco2,timed_endpoints,25241
readout_router-eco2,wire_length_um,2.90885e+06
station_queue,bench_drain_pct,100
station_queue,bench_idle_end_ns,32902
station_queue,bench_idle_start_ns,28644
station_queue,bench_latency_cycles,9
station_queue,bench_load_end_ns,52978
station_queue,bench_load_start_ns,15550
station_queue,cell_area_um2,366326
station_queue,core_area_um2,1.06057e+06
station_queue,die_area_um2,1.10817e+06
station_queue,excepted_endpoints,512
station_queue,exceptions,5
station_queue,hold_slack_ns,0.072748
station_queue,max_delays_ns,8.3
station_queue,period_ns,8.3167
station_queue,power_mw,8.16874
station_queue,setup_slack_ns,0.380193
station_queue,synth_cells,8486
station_queue,timed_endpoints,18250
station_queue,wire_length_um,922506
