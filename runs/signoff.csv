name,figure,value
rss,bench_delivery_per_cycle,1.052
rss,bench_dequeue_per_cycle,2.434
rss,bench_exchange_latency_cycles,4
rss,bench_local_enqueue_per_cycle,1
rss,bench_relay_drain_per_cycle,1.381
rss,bench_relay_enqueue_per_cycle,1.625
rss,bench_window_end_ns,1886
rss,bench_window_start_ns,682
rss,cell_area_um2,26391.8
rss,core_area_um2,52202.5
rss,die_area_um2,54247.9
rss,excepted_endpoints,676
rss,exceptions,10
rss,hold_slack_ns,0.012522
rss,max_delays_ns,1.176
rss,period_ns,1.176
rss,power_mw,62.9291
rss,setup_slack_ns,0.014377
rss,synth_cells,122009
rss,timed_endpoints,120390
rss,wire_length_um,958725
rss64,bench_delivery_per_cycle,1.104
rss64,bench_dequeue_per_cycle,2.164
rss64,bench_exchange_latency_cycles,4
rss64,bench_local_enqueue_per_cycle,1
rss64,bench_local_occupancy,43.2
rss64,bench_relay_drain_per_cycle,1.18
rss64,bench_relay_enqueue_per_cycle,1.154
rss64,bench_relay_occupancy,269.5
rss64,bench_window16_delivery_per_cycle,1.029
rss64,bench_window16_dequeue_per_cycle,2.12
rss64,bench_window16_exchange_latency_cycles,4
rss64,bench_window16_local_enqueue_per_cycle,1
rss64,bench_window16_relay_enqueue_per_cycle,1.549
rss64,bench_window_end_ns,3693
rss64,bench_window_start_ns,1284
rss64,cell_area_um2,31360.4
rss64,core_area_um2,61477.7
rss64,die_area_um2,63696.6
rss64,excepted_endpoints,676
rss64,exceptions,10
rss64,hold_slack_ns,0.010252
rss64,max_delays_ns,1.176
rss64,period_ns,1.176
rss64,power_mw,69.5755
rss64,setup_slack_ns,0.025372
rss64,synth_cells,145014
rss64,timed_endpoints,140752
rss64,wire_length_um,1.1815e+06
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
