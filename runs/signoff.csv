name,figure,value
brazos_swm,bench_cycles,3072
brazos_swm,bench_latency_cycles,137
brazos_swm,bench_samples_per_cycle,8
brazos_swm,bench_traffic_end_ns,45410.7
brazos_swm,bench_traffic_start_ns,42801.5
brazos_swm,cell_area_um2,5899.72
brazos_swm,core_area_um2,24312.1
brazos_swm,die_area_um2,24999.9
brazos_swm,excepted_endpoints,814
brazos_swm,exceptions,10
brazos_swm,hold_slack_ns,0.001262
brazos_swm,latency_spread_cycles,0
brazos_swm,max_delays_ns,0.889
brazos_swm,period_ns,0.889
brazos_swm,power_mw,96.5214
brazos_swm,setup_slack_ns,0.022841
brazos_swm,synth_cells,43352
brazos_swm,timed_endpoints,23760
brazos_swm,wire_length_um,266519
brazos_swm-1.0.1,bench_cycles,3072
brazos_swm-1.0.1,bench_latency_cycles,137
brazos_swm-1.0.1,bench_samples_per_cycle,8
brazos_swm-1.0.1,bench_traffic_end_ns,45410.7
brazos_swm-1.0.1,bench_traffic_start_ns,42801.5
brazos_swm-1.0.1,cell_area_um2,5901.44
brazos_swm-1.0.1,core_area_um2,24312.1
brazos_swm-1.0.1,die_area_um2,24999.9
brazos_swm-1.0.1,excepted_endpoints,818
brazos_swm-1.0.1,exceptions,10
brazos_swm-1.0.1,hold_slack_ns,0.001262
brazos_swm-1.0.1,latency_spread_cycles,0
brazos_swm-1.0.1,max_delays_ns,0.889
brazos_swm-1.0.1,period_ns,0.889
brazos_swm-1.0.1,power_mw,96.5265
brazos_swm-1.0.1,setup_slack_ns,0.022842
brazos_swm-1.0.1,synth_cells,43245
brazos_swm-1.0.1,timed_endpoints,23773
brazos_swm-1.0.1,wire_length_um,266763
brazos_swm-1.0.2,bench_cycles,3072
brazos_swm-1.0.2,bench_latency_cycles,137
brazos_swm-1.0.2,bench_samples_per_cycle,8
brazos_swm-1.0.2,bench_traffic_end_ns,45410.7
brazos_swm-1.0.2,bench_traffic_start_ns,42801.5
brazos_swm-1.0.2,cell_area_um2,5902.1
brazos_swm-1.0.2,core_area_um2,24312.1
brazos_swm-1.0.2,die_area_um2,24999.9
brazos_swm-1.0.2,excepted_endpoints,818
brazos_swm-1.0.2,exceptions,10
brazos_swm-1.0.2,hold_slack_ns,0.001262
brazos_swm-1.0.2,latency_spread_cycles,0
brazos_swm-1.0.2,max_delays_ns,0.889
brazos_swm-1.0.2,period_ns,0.889
brazos_swm-1.0.2,power_mw,96.5285
brazos_swm-1.0.2,setup_slack_ns,0.022842
brazos_swm-1.0.2,synth_cells,43337
brazos_swm-1.0.2,timed_endpoints,23777
brazos_swm-1.0.2,wire_length_um,266810
brazos_swm-1.1.1,bench_cycles,3072
brazos_swm-1.1.1,bench_latency_cycles,137
brazos_swm-1.1.1,bench_samples_per_cycle,8
brazos_swm-1.1.1,bench_traffic_end_ns,45410.7
brazos_swm-1.1.1,bench_traffic_start_ns,42801.5
brazos_swm-1.1.1,cell_area_um2,5914.8
brazos_swm-1.1.1,core_area_um2,24312.1
brazos_swm-1.1.1,die_area_um2,24999.9
brazos_swm-1.1.1,excepted_endpoints,838
brazos_swm-1.1.1,exceptions,10
brazos_swm-1.1.1,hold_slack_ns,0.001262
brazos_swm-1.1.1,latency_spread_cycles,0
brazos_swm-1.1.1,max_delays_ns,0.889
brazos_swm-1.1.1,period_ns,0.889
brazos_swm-1.1.1,power_mw,96.5516
brazos_swm-1.1.1,setup_slack_ns,0.022826
brazos_swm-1.1.1,synth_cells,43202
brazos_swm-1.1.1,timed_endpoints,23807
brazos_swm-1.1.1,wire_length_um,269264
brazos_swm-1.1.2,bench_cycles,3072
brazos_swm-1.1.2,bench_latency_cycles,137
brazos_swm-1.1.2,bench_samples_per_cycle,8
brazos_swm-1.1.2,bench_traffic_end_ns,45410.7
brazos_swm-1.1.2,bench_traffic_start_ns,42801.5
brazos_swm-1.1.2,cell_area_um2,5915.46
brazos_swm-1.1.2,core_area_um2,24312.1
brazos_swm-1.1.2,die_area_um2,24999.9
brazos_swm-1.1.2,excepted_endpoints,838
brazos_swm-1.1.2,exceptions,10
brazos_swm-1.1.2,hold_slack_ns,0.001262
brazos_swm-1.1.2,latency_spread_cycles,0
brazos_swm-1.1.2,max_delays_ns,0.889
brazos_swm-1.1.2,period_ns,0.889
brazos_swm-1.1.2,power_mw,96.5537
brazos_swm-1.1.2,setup_slack_ns,0.022826
brazos_swm-1.1.2,synth_cells,43321
brazos_swm-1.1.2,timed_endpoints,23811
brazos_swm-1.1.2,wire_length_um,269309
brazos_swm-eco,bench_cycles,3072
brazos_swm-eco,bench_latency_cycles,137
brazos_swm-eco,bench_samples_per_cycle,8
brazos_swm-eco,bench_traffic_end_ns,45410.7
brazos_swm-eco,bench_traffic_start_ns,42801.5
brazos_swm-eco,cell_area_um2,5913.08
brazos_swm-eco,core_area_um2,24312.1
brazos_swm-eco,die_area_um2,24999.9
brazos_swm-eco,excepted_endpoints,834
brazos_swm-eco,exceptions,10
brazos_swm-eco,hold_slack_ns,0.001262
brazos_swm-eco,latency_spread_cycles,0
brazos_swm-eco,max_delays_ns,0.889
brazos_swm-eco,period_ns,0.889
brazos_swm-eco,power_mw,96.5457
brazos_swm-eco,setup_slack_ns,0.022826
brazos_swm-eco,synth_cells,43434
brazos_swm-eco,timed_endpoints,23794
brazos_swm-eco,wire_length_um,269069
brazos_swm_1g2,bench_cycles,3072
brazos_swm_1g2,bench_latency_cycles,137
brazos_swm_1g2,bench_samples_per_cycle,8
brazos_swm_1g2,bench_traffic_end_ns,45238.3
brazos_swm_1g2,bench_traffic_start_ns,42793.5
brazos_swm_1g2,cell_area_um2,5961.81
brazos_swm_1g2,core_area_um2,24312.1
brazos_swm_1g2,die_area_um2,24999.9
brazos_swm_1g2,excepted_endpoints,828
brazos_swm_1g2,exceptions,10
brazos_swm_1g2,hold_slack_ns,0.001609
brazos_swm_1g2,latency_spread_cycles,0
brazos_swm_1g2,max_delays_ns,0.833
brazos_swm_1g2,period_ns,0.833
brazos_swm_1g2,power_mw,103.373
brazos_swm_1g2,setup_slack_ns,0.012988
brazos_swm_1g2,synth_cells,43477
brazos_swm_1g2,timed_endpoints,23792
brazos_swm_1g2,wire_length_um,281883
brazos_swm_1g2-2.0.1,bench_cycles,3072
brazos_swm_1g2-2.0.1,bench_latency_cycles,137
brazos_swm_1g2-2.0.1,bench_samples_per_cycle,8
brazos_swm_1g2-2.0.1,bench_traffic_end_ns,45238.3
brazos_swm_1g2-2.0.1,bench_traffic_start_ns,42793.5
brazos_swm_1g2-2.0.1,cell_area_um2,5963.53
brazos_swm_1g2-2.0.1,core_area_um2,24312.1
brazos_swm_1g2-2.0.1,die_area_um2,24999.9
brazos_swm_1g2-2.0.1,excepted_endpoints,832
brazos_swm_1g2-2.0.1,exceptions,10
brazos_swm_1g2-2.0.1,hold_slack_ns,0.001349
brazos_swm_1g2-2.0.1,latency_spread_cycles,0
brazos_swm_1g2-2.0.1,max_delays_ns,0.833
brazos_swm_1g2-2.0.1,period_ns,0.833
brazos_swm_1g2-2.0.1,power_mw,103.38
brazos_swm_1g2-2.0.1,setup_slack_ns,0.012985
brazos_swm_1g2-2.0.1,synth_cells,43503
brazos_swm_1g2-2.0.1,timed_endpoints,23805
brazos_swm_1g2-2.0.1,wire_length_um,282239
brazos_swm_1g2-2.0.2,bench_cycles,3072
brazos_swm_1g2-2.0.2,bench_latency_cycles,137
brazos_swm_1g2-2.0.2,bench_samples_per_cycle,8
brazos_swm_1g2-2.0.2,bench_traffic_end_ns,45238.3
brazos_swm_1g2-2.0.2,bench_traffic_start_ns,42793.5
brazos_swm_1g2-2.0.2,cell_area_um2,5964.18
brazos_swm_1g2-2.0.2,core_area_um2,24312.1
brazos_swm_1g2-2.0.2,die_area_um2,24999.9
brazos_swm_1g2-2.0.2,excepted_endpoints,832
brazos_swm_1g2-2.0.2,exceptions,10
brazos_swm_1g2-2.0.2,hold_slack_ns,0.001738
brazos_swm_1g2-2.0.2,latency_spread_cycles,0
brazos_swm_1g2-2.0.2,max_delays_ns,0.833
brazos_swm_1g2-2.0.2,period_ns,0.833
brazos_swm_1g2-2.0.2,power_mw,103.381
brazos_swm_1g2-2.0.2,setup_slack_ns,0.012985
brazos_swm_1g2-2.0.2,synth_cells,43534
brazos_swm_1g2-2.0.2,timed_endpoints,23809
brazos_swm_1g2-2.0.2,wire_length_um,282283
brazos_swm_1g2-2.1.1,bench_cycles,3072
brazos_swm_1g2-2.1.1,bench_latency_cycles,137
brazos_swm_1g2-2.1.1,bench_samples_per_cycle,8
brazos_swm_1g2-2.1.1,bench_traffic_end_ns,45238.3
brazos_swm_1g2-2.1.1,bench_traffic_start_ns,42793.5
brazos_swm_1g2-2.1.1,cell_area_um2,5963.53
brazos_swm_1g2-2.1.1,core_area_um2,24312.1
brazos_swm_1g2-2.1.1,die_area_um2,24999.9
brazos_swm_1g2-2.1.1,excepted_endpoints,832
brazos_swm_1g2-2.1.1,exceptions,10
brazos_swm_1g2-2.1.1,hold_slack_ns,0.000445
brazos_swm_1g2-2.1.1,latency_spread_cycles,0
brazos_swm_1g2-2.1.1,max_delays_ns,0.833
brazos_swm_1g2-2.1.1,period_ns,0.833
brazos_swm_1g2-2.1.1,power_mw,103.38
brazos_swm_1g2-2.1.1,setup_slack_ns,0.013133
brazos_swm_1g2-2.1.1,synth_cells,43503
brazos_swm_1g2-2.1.1,timed_endpoints,23805
brazos_swm_1g2-2.1.1,wire_length_um,282242
brazos_swm_1g2-2.1.2,bench_cycles,3072
brazos_swm_1g2-2.1.2,bench_latency_cycles,137
brazos_swm_1g2-2.1.2,bench_samples_per_cycle,8
brazos_swm_1g2-2.1.2,bench_traffic_end_ns,45238.3
brazos_swm_1g2-2.1.2,bench_traffic_start_ns,42793.5
brazos_swm_1g2-2.1.2,cell_area_um2,5964.18
brazos_swm_1g2-2.1.2,core_area_um2,24312.1
brazos_swm_1g2-2.1.2,die_area_um2,24999.9
brazos_swm_1g2-2.1.2,excepted_endpoints,832
brazos_swm_1g2-2.1.2,exceptions,10
brazos_swm_1g2-2.1.2,hold_slack_ns,0.000512
brazos_swm_1g2-2.1.2,latency_spread_cycles,0
brazos_swm_1g2-2.1.2,max_delays_ns,0.833
brazos_swm_1g2-2.1.2,period_ns,0.833
brazos_swm_1g2-2.1.2,power_mw,103.382
brazos_swm_1g2-2.1.2,setup_slack_ns,0.013133
brazos_swm_1g2-2.1.2,synth_cells,43534
brazos_swm_1g2-2.1.2,timed_endpoints,23809
brazos_swm_1g2-2.1.2,wire_length_um,282286
brazos_swm_1g2-mux,bench_cycles,3072
brazos_swm_1g2-mux,bench_latency_cycles,137
brazos_swm_1g2-mux,bench_samples_per_cycle,8
brazos_swm_1g2-mux,bench_traffic_end_ns,45238.3
brazos_swm_1g2-mux,bench_traffic_start_ns,42793.5
brazos_swm_1g2-mux,cell_area_um2,5961.81
brazos_swm_1g2-mux,core_area_um2,24312.1
brazos_swm_1g2-mux,die_area_um2,24999.9
brazos_swm_1g2-mux,excepted_endpoints,828
brazos_swm_1g2-mux,exceptions,10
brazos_swm_1g2-mux,hold_slack_ns,0.000729
brazos_swm_1g2-mux,latency_spread_cycles,0
brazos_swm_1g2-mux,max_delays_ns,0.833
brazos_swm_1g2-mux,period_ns,0.833
brazos_swm_1g2-mux,power_mw,103.373
brazos_swm_1g2-mux,setup_slack_ns,0.013144
brazos_swm_1g2-mux,synth_cells,43477
brazos_swm_1g2-mux,timed_endpoints,23792
brazos_swm_1g2-mux,wire_length_um,281886
brazos_swm_compact,bench_cycles,3072
brazos_swm_compact,bench_latency_cycles,137
brazos_swm_compact,bench_samples_per_cycle,8
brazos_swm_compact,bench_traffic_end_ns,45410.7
brazos_swm_compact,bench_traffic_start_ns,42801.5
brazos_swm_compact,cell_area_um2,5958.55
brazos_swm_compact,core_area_um2,18101.4
brazos_swm_compact,die_area_um2,18695.8
brazos_swm_compact,excepted_endpoints,830
brazos_swm_compact,exceptions,10
brazos_swm_compact,hold_slack_ns,0.001598
brazos_swm_compact,latency_spread_cycles,0
brazos_swm_compact,max_delays_ns,0.889
brazos_swm_compact,period_ns,0.889
brazos_swm_compact,power_mw,98.2477
brazos_swm_compact,setup_slack_ns,0.008834
brazos_swm_compact,synth_cells,43434
brazos_swm_compact,timed_endpoints,23793
brazos_swm_compact,wire_length_um,326475
brazos_swm_compact-3.0.1,bench_cycles,3072
brazos_swm_compact-3.0.1,bench_latency_cycles,137
brazos_swm_compact-3.0.1,bench_samples_per_cycle,8
brazos_swm_compact-3.0.1,bench_traffic_end_ns,45410.7
brazos_swm_compact-3.0.1,bench_traffic_start_ns,42801.5
brazos_swm_compact-3.0.1,cell_area_um2,5960.27
brazos_swm_compact-3.0.1,core_area_um2,18101.4
brazos_swm_compact-3.0.1,die_area_um2,18695.8
brazos_swm_compact-3.0.1,excepted_endpoints,834
brazos_swm_compact-3.0.1,exceptions,10
brazos_swm_compact-3.0.1,hold_slack_ns,0.001466
brazos_swm_compact-3.0.1,latency_spread_cycles,0
brazos_swm_compact-3.0.1,max_delays_ns,0.889
brazos_swm_compact-3.0.1,period_ns,0.889
brazos_swm_compact-3.0.1,power_mw,98.2542
brazos_swm_compact-3.0.1,setup_slack_ns,0.008834
brazos_swm_compact-3.0.1,synth_cells,43202
brazos_swm_compact-3.0.1,timed_endpoints,23806
brazos_swm_compact-3.0.1,wire_length_um,326720
brazos_swm_compact-3.0.2,bench_cycles,3072
brazos_swm_compact-3.0.2,bench_latency_cycles,137
brazos_swm_compact-3.0.2,bench_samples_per_cycle,8
brazos_swm_compact-3.0.2,bench_traffic_end_ns,45410.7
brazos_swm_compact-3.0.2,bench_traffic_start_ns,42801.5
brazos_swm_compact-3.0.2,cell_area_um2,5960.93
brazos_swm_compact-3.0.2,core_area_um2,18101.4
brazos_swm_compact-3.0.2,die_area_um2,18695.8
brazos_swm_compact-3.0.2,excepted_endpoints,834
brazos_swm_compact-3.0.2,exceptions,10
brazos_swm_compact-3.0.2,hold_slack_ns,0.000114
brazos_swm_compact-3.0.2,latency_spread_cycles,0
brazos_swm_compact-3.0.2,max_delays_ns,0.889
brazos_swm_compact-3.0.2,period_ns,0.889
brazos_swm_compact-3.0.2,power_mw,98.2563
brazos_swm_compact-3.0.2,setup_slack_ns,0.008834
brazos_swm_compact-3.0.2,synth_cells,43321
brazos_swm_compact-3.0.2,timed_endpoints,23810
brazos_swm_compact-3.0.2,wire_length_um,326752
