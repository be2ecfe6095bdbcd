name,figure,value
rss,bench_delivery_per_cycle,0.988
rss,bench_dequeue_per_cycle,2.173
rss,bench_exchange_latency_cycles,10
rss,bench_local_enqueue_per_cycle,1
rss,bench_relay_enqueue_per_cycle,1.542
rss,bench_window_end_ns,1886
rss,bench_window_start_ns,682
rss,cell_area_um2,26327.5
rss,core_area_um2,52202.5
rss,die_area_um2,54247.9
rss,excepted_endpoints,644
rss,exceptions,10
rss,hold_slack_ns,0.014297
rss,max_delays_ns,1.176
rss,period_ns,1.176
rss,power_mw,62.4987
rss,setup_slack_ns,0.041094
rss,synth_cells,121885
rss,timed_endpoints,120278
rss,wire_length_um,966376
rss_eco,bench_delivery_per_cycle,0.988
rss_eco,bench_dequeue_per_cycle,2.173
rss_eco,bench_exchange_latency_cycles,10
rss_eco,bench_local_enqueue_per_cycle,1
rss_eco,bench_relay_drain_per_cycle,1.319
rss_eco,bench_relay_enqueue_per_cycle,1.542
rss_eco,bench_window_end_ns,1886
rss_eco,bench_window_start_ns,682
rss_eco,cell_area_um2,26370.5
rss_eco,core_area_um2,52202.5
rss_eco,die_area_um2,54247.9
rss_eco,excepted_endpoints,676
rss_eco,exceptions,10
rss_eco,hold_slack_ns,0.014297
rss_eco,max_delays_ns,1.176
rss_eco,period_ns,1.176
rss_eco,power_mw,62.5184
rss_eco,setup_slack_ns,0.041405
rss_eco,synth_cells,121874
rss_eco,timed_endpoints,120366
rss_eco,wire_length_um,973609
