name,figure,value
readout_router,bench_drain_pct,100
readout_router,bench_idle_end_ns,32902
readout_router,bench_idle_start_ns,28644
readout_router,bench_latency_cycles,9
readout_router,bench_load_end_ns,52978
readout_router,bench_load_start_ns,15550
readout_router,cell_area_um2,558425
readout_router,core_area_um2,7.30122e+06
readout_router,die_area_um2,7.42784e+06
readout_router,excepted_endpoints,7536
readout_router,exceptions,17
readout_router,hold_slack_ns,0.058542
readout_router,max_delays_ns,8.3
readout_router,period_ns,8.3167
readout_router,power_mw,101.585
readout_router,setup_slack_ns,0.395371
readout_router,synth_cells,21076
readout_router,timed_endpoints,24964
readout_router,wire_length_um,2.91863e+06
readout_router-eco1,bench_drain_pct,100
readout_router-eco1,bench_idle_end_ns,32902
readout_router-eco1,bench_idle_start_ns,28644
readout_router-eco1,bench_latency_cycles,9
readout_router-eco1,bench_load_end_ns,52978
readout_router-eco1,bench_load_start_ns,15550
readout_router-eco1,cell_area_um2,565529
readout_router-eco1,core_area_um2,7.30122e+06
readout_router-eco1,die_area_um2,7.42784e+06
readout_router-eco1,excepted_endpoints,7728
readout_router-eco1,exceptions,17
readout_router-eco1,hold_slack_ns,0.058542
readout_router-eco1,max_delays_ns,8.3
readout_router-eco1,period_ns,8.3167
readout_router-eco1,power_mw,101.663
readout_router-eco1,setup_slack_ns,0.1655
readout_router-eco1,synth_cells,21354
readout_router-eco1,timed_endpoints,25156
readout_router-eco1,wire_length_um,3.01773e+06
station_queue,bench_drain_pct,100
station_queue,bench_idle_end_ns,32902
station_queue,bench_idle_start_ns,28644
station_queue,bench_latency_cycles,9
station_queue,bench_load_end_ns,52978
station_queue,bench_load_start_ns,15550
station_queue,cell_area_um2,403337
station_queue,core_area_um2,1.12377e+06
station_queue,die_area_um2,1.17276e+06
station_queue,excepted_endpoints,512
station_queue,exceptions,5
station_queue,hold_slack_ns,0.076892
station_queue,max_delays_ns,8.3
station_queue,period_ns,8.3167
station_queue,power_mw,19.9944
station_queue,setup_slack_ns,0.324067
station_queue,synth_cells,12981
station_queue,timed_endpoints,18058
station_queue,wire_length_um,1.11346e+06
