name,figure,value
dcmp_lane,bench_apb_reset_write_lost,0
dcmp_lane,bench_apb_reset_write_trials,36
dcmp_lane,bench_bytes_per_cycle_per_lane,1.642
dcmp_lane,bench_cycles,106453
dcmp_lane,bench_error_tail_wrong_pages_ready,0
dcmp_lane,bench_error_tail_wrong_pages_stalling,0
dcmp_lane,bench_page_0_cycle_ratio,1.0095
dcmp_lane,bench_page_0_cycles,48798
dcmp_lane,bench_page_0_model_cycles,48337
dcmp_lane,bench_page_10_cycle_ratio,1.0082
dcmp_lane,bench_page_10_cycles,41280
dcmp_lane,bench_page_10_model_cycles,40945
dcmp_lane,bench_page_11_cycle_ratio,1.1159
dcmp_lane,bench_page_11_cycles,19471
dcmp_lane,bench_page_11_model_cycles,17448
dcmp_lane,bench_page_12_cycle_ratio,1.0853
dcmp_lane,bench_page_12_cycles,18663
dcmp_lane,bench_page_12_model_cycles,17196
dcmp_lane,bench_page_13_cycle_ratio,1.0452
dcmp_lane,bench_page_13_cycles,13479
dcmp_lane,bench_page_13_model_cycles,12896
dcmp_lane,bench_page_14_cycle_ratio,1.0458
dcmp_lane,bench_page_14_cycles,16991
dcmp_lane,bench_page_14_model_cycles,16247
dcmp_lane,bench_page_15_cycle_ratio,1.0334
dcmp_lane,bench_page_15_cycles,13646
dcmp_lane,bench_page_15_model_cycles,13205
dcmp_lane,bench_page_1_cycle_ratio,1.0117
dcmp_lane,bench_page_1_cycles,50213
dcmp_lane,bench_page_1_model_cycles,49630
dcmp_lane,bench_page_2_cycle_ratio,1.0226
dcmp_lane,bench_page_2_cycles,36798
dcmp_lane,bench_page_2_model_cycles,35984
dcmp_lane,bench_page_3_cycle_ratio,1.0125
dcmp_lane,bench_page_3_cycles,45664
dcmp_lane,bench_page_3_model_cycles,45099
dcmp_lane,bench_page_4_cycle_ratio,1.0133
dcmp_lane,bench_page_4_cycles,45909
dcmp_lane,bench_page_4_model_cycles,45307
dcmp_lane,bench_page_5_cycle_ratio,1.0288
dcmp_lane,bench_page_5_cycles,32145
dcmp_lane,bench_page_5_model_cycles,31244
dcmp_lane,bench_page_6_cycle_ratio,1.0058
dcmp_lane,bench_page_6_cycles,55379
dcmp_lane,bench_page_6_model_cycles,55060
dcmp_lane,bench_page_7_cycle_ratio,1.0052
dcmp_lane,bench_page_7_cycles,56225
dcmp_lane,bench_page_7_model_cycles,55934
dcmp_lane,bench_page_8_cycle_ratio,1.0362
dcmp_lane,bench_page_8_cycles,19417
dcmp_lane,bench_page_8_model_cycles,18739
dcmp_lane,bench_page_9_cycle_ratio,1.0063
dcmp_lane,bench_page_9_cycles,26015
dcmp_lane,bench_page_9_model_cycles,25852
dcmp_lane,bench_stream_tail_count_lag_10,70
dcmp_lane,bench_stream_tail_count_lag_100,69
dcmp_lane,bench_stream_tail_count_lag_300,62
dcmp_lane,bench_stream_tail_count_lag_600,68
dcmp_lane,bench_stream_tail_extra_cycles_10,21
dcmp_lane,bench_stream_tail_extra_cycles_100,111
dcmp_lane,bench_stream_tail_extra_cycles_300,311
dcmp_lane,bench_stream_tail_extra_cycles_600,611
dcmp_lane,bench_stream_tail_late_bursts,0
dcmp_lane,bench_stream_tail_most_unused_bursts,2
dcmp_lane,bench_stream_tail_queued_extra_cycles_10,18
dcmp_lane,bench_stream_tail_queued_extra_cycles_100,108
dcmp_lane,bench_stream_tail_queued_extra_cycles_300,308
dcmp_lane,bench_stream_tail_queued_extra_cycles_600,608
dcmp_lane,bench_traffic_end_ns,118388
dcmp_lane,bench_traffic_start_ns,119.4
dcmp_lane,cell_area_um2,7944.25
dcmp_lane,core_area_um2,22544.6
dcmp_lane,die_area_um2,23879.9
dcmp_lane,excepted_endpoints,4
dcmp_lane,exceptions,5
dcmp_lane,hold_slack_ns,0.008883
dcmp_lane,period_ns,1.111
dcmp_lane,power_mw,43.4987
dcmp_lane,setup_slack_ns,0.065462
dcmp_lane,synth_cells,40825
dcmp_lane,timed_endpoints,39500
dcmp_lane,wire_length_um,319525
dcmp_top,bench_apb_reset_write_lost,0
dcmp_top,bench_apb_reset_write_trials,36
dcmp_top,bench_bytes_per_cycle_per_lane,1.642
dcmp_top,bench_cycles,106453
dcmp_top,bench_error_tail_wrong_pages_ready,0
dcmp_top,bench_error_tail_wrong_pages_stalling,0
dcmp_top,bench_page_0_cycle_ratio,1.0095
dcmp_top,bench_page_0_cycles,48798
dcmp_top,bench_page_0_model_cycles,48337
dcmp_top,bench_page_10_cycle_ratio,1.0082
dcmp_top,bench_page_10_cycles,41280
dcmp_top,bench_page_10_model_cycles,40945
dcmp_top,bench_page_11_cycle_ratio,1.1159
dcmp_top,bench_page_11_cycles,19471
dcmp_top,bench_page_11_model_cycles,17448
dcmp_top,bench_page_12_cycle_ratio,1.0853
dcmp_top,bench_page_12_cycles,18663
dcmp_top,bench_page_12_model_cycles,17196
dcmp_top,bench_page_13_cycle_ratio,1.0452
dcmp_top,bench_page_13_cycles,13479
dcmp_top,bench_page_13_model_cycles,12896
dcmp_top,bench_page_14_cycle_ratio,1.0458
dcmp_top,bench_page_14_cycles,16991
dcmp_top,bench_page_14_model_cycles,16247
dcmp_top,bench_page_15_cycle_ratio,1.0334
dcmp_top,bench_page_15_cycles,13646
dcmp_top,bench_page_15_model_cycles,13205
dcmp_top,bench_page_1_cycle_ratio,1.0117
dcmp_top,bench_page_1_cycles,50213
dcmp_top,bench_page_1_model_cycles,49630
dcmp_top,bench_page_2_cycle_ratio,1.0226
dcmp_top,bench_page_2_cycles,36798
dcmp_top,bench_page_2_model_cycles,35984
dcmp_top,bench_page_3_cycle_ratio,1.0125
dcmp_top,bench_page_3_cycles,45664
dcmp_top,bench_page_3_model_cycles,45099
dcmp_top,bench_page_4_cycle_ratio,1.0133
dcmp_top,bench_page_4_cycles,45909
dcmp_top,bench_page_4_model_cycles,45307
dcmp_top,bench_page_5_cycle_ratio,1.0288
dcmp_top,bench_page_5_cycles,32145
dcmp_top,bench_page_5_model_cycles,31244
dcmp_top,bench_page_6_cycle_ratio,1.0058
dcmp_top,bench_page_6_cycles,55379
dcmp_top,bench_page_6_model_cycles,55060
dcmp_top,bench_page_7_cycle_ratio,1.0052
dcmp_top,bench_page_7_cycles,56225
dcmp_top,bench_page_7_model_cycles,55934
dcmp_top,bench_page_8_cycle_ratio,1.0362
dcmp_top,bench_page_8_cycles,19417
dcmp_top,bench_page_8_model_cycles,18739
dcmp_top,bench_page_9_cycle_ratio,1.0063
dcmp_top,bench_page_9_cycles,26015
dcmp_top,bench_page_9_model_cycles,25852
dcmp_top,bench_stream_tail_count_lag_10,70
dcmp_top,bench_stream_tail_count_lag_100,69
dcmp_top,bench_stream_tail_count_lag_300,62
dcmp_top,bench_stream_tail_count_lag_600,68
dcmp_top,bench_stream_tail_extra_cycles_10,21
dcmp_top,bench_stream_tail_extra_cycles_100,111
dcmp_top,bench_stream_tail_extra_cycles_300,311
dcmp_top,bench_stream_tail_extra_cycles_600,611
dcmp_top,bench_stream_tail_late_bursts,0
dcmp_top,bench_stream_tail_most_unused_bursts,2
dcmp_top,bench_stream_tail_queued_extra_cycles_10,18
dcmp_top,bench_stream_tail_queued_extra_cycles_100,108
dcmp_top,bench_stream_tail_queued_extra_cycles_300,308
dcmp_top,bench_stream_tail_queued_extra_cycles_600,608
dcmp_top,bench_traffic_end_ns,118388
dcmp_top,bench_traffic_start_ns,119.4
dcmp_top,cell_area_um2,12140.3
dcmp_top,core_area_um2,224180
dcmp_top,die_area_um2,228542
dcmp_top,excepted_endpoints,602
dcmp_top,exceptions,13
dcmp_top,hold_slack_ns,0.014527
dcmp_top,max_delays_ns,1.111
dcmp_top,period_ns,1.111
dcmp_top,power_mw,296.091
dcmp_top,setup_slack_ns,0.01292
dcmp_top,synth_cells,46439
dcmp_top,timed_endpoints,59536
dcmp_top,wire_length_um,1.06594e+06
