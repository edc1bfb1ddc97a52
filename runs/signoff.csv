name,figure,value
dcmp_lane,bench_bytes_per_cycle_per_lane,1.625
dcmp_lane,bench_cycles,107579
dcmp_lane,bench_page_0_cycle_ratio,1.0158
dcmp_lane,bench_page_0_cycles,49102
dcmp_lane,bench_page_0_model_cycles,48337
dcmp_lane,bench_page_10_cycle_ratio,1.0293
dcmp_lane,bench_page_10_cycles,42143
dcmp_lane,bench_page_10_model_cycles,40945
dcmp_lane,bench_page_11_cycle_ratio,1.2504
dcmp_lane,bench_page_11_cycles,21817
dcmp_lane,bench_page_11_model_cycles,17448
dcmp_lane,bench_page_12_cycle_ratio,1.1779
dcmp_lane,bench_page_12_cycles,20255
dcmp_lane,bench_page_12_model_cycles,17196
dcmp_lane,bench_page_13_cycle_ratio,1.2709
dcmp_lane,bench_page_13_cycles,16389
dcmp_lane,bench_page_13_model_cycles,12896
dcmp_lane,bench_page_14_cycle_ratio,1.2757
dcmp_lane,bench_page_14_cycles,20726
dcmp_lane,bench_page_14_model_cycles,16247
dcmp_lane,bench_page_15_cycle_ratio,1.2025
dcmp_lane,bench_page_15_cycles,15879
dcmp_lane,bench_page_15_model_cycles,13205
dcmp_lane,bench_page_1_cycle_ratio,1.0237
dcmp_lane,bench_page_1_cycles,50808
dcmp_lane,bench_page_1_model_cycles,49630
dcmp_lane,bench_page_2_cycle_ratio,1.0578
dcmp_lane,bench_page_2_cycles,38065
dcmp_lane,bench_page_2_model_cycles,35984
dcmp_lane,bench_page_3_cycle_ratio,1.0257
dcmp_lane,bench_page_3_cycles,46259
dcmp_lane,bench_page_3_model_cycles,45099
dcmp_lane,bench_page_4_cycle_ratio,1.0284
dcmp_lane,bench_page_4_cycles,46594
dcmp_lane,bench_page_4_model_cycles,45307
dcmp_lane,bench_page_5_cycle_ratio,1.0792
dcmp_lane,bench_page_5_cycles,33720
dcmp_lane,bench_page_5_model_cycles,31244
dcmp_lane,bench_page_6_cycle_ratio,1.0169
dcmp_lane,bench_page_6_cycles,55990
dcmp_lane,bench_page_6_model_cycles,55060
dcmp_lane,bench_page_7_cycle_ratio,1.0147
dcmp_lane,bench_page_7_cycles,56756
dcmp_lane,bench_page_7_model_cycles,55934
dcmp_lane,bench_page_8_cycle_ratio,1.1436
dcmp_lane,bench_page_8_cycles,21429
dcmp_lane,bench_page_8_model_cycles,18739
dcmp_lane,bench_page_9_cycle_ratio,1.0553
dcmp_lane,bench_page_9_cycles,27281
dcmp_lane,bench_page_9_model_cycles,25852
dcmp_lane,bench_traffic_end_ns,119639
dcmp_lane,bench_traffic_start_ns,119.4
dcmp_lane,cell_area_um2,7779.87
dcmp_lane,core_area_um2,22544.6
dcmp_lane,die_area_um2,23879.9
dcmp_lane,excepted_endpoints,4
dcmp_lane,exceptions,5
dcmp_lane,hold_slack_ns,0.009106
dcmp_lane,period_ns,1.111
dcmp_lane,power_mw,42.9759
dcmp_lane,setup_slack_ns,0.067493
dcmp_lane,synth_cells,38963
dcmp_lane,timed_endpoints,38600
dcmp_lane,wire_length_um,311869
dcmp_top,bench_bytes_per_cycle_per_lane,1.625
dcmp_top,bench_cycles,107579
dcmp_top,bench_page_0_cycle_ratio,1.0158
dcmp_top,bench_page_0_cycles,49102
dcmp_top,bench_page_0_model_cycles,48337
dcmp_top,bench_page_10_cycle_ratio,1.0293
dcmp_top,bench_page_10_cycles,42143
dcmp_top,bench_page_10_model_cycles,40945
dcmp_top,bench_page_11_cycle_ratio,1.2504
dcmp_top,bench_page_11_cycles,21817
dcmp_top,bench_page_11_model_cycles,17448
dcmp_top,bench_page_12_cycle_ratio,1.1779
dcmp_top,bench_page_12_cycles,20255
dcmp_top,bench_page_12_model_cycles,17196
dcmp_top,bench_page_13_cycle_ratio,1.2709
dcmp_top,bench_page_13_cycles,16389
dcmp_top,bench_page_13_model_cycles,12896
dcmp_top,bench_page_14_cycle_ratio,1.2757
dcmp_top,bench_page_14_cycles,20726
dcmp_top,bench_page_14_model_cycles,16247
dcmp_top,bench_page_15_cycle_ratio,1.2025
dcmp_top,bench_page_15_cycles,15879
dcmp_top,bench_page_15_model_cycles,13205
dcmp_top,bench_page_1_cycle_ratio,1.0237
dcmp_top,bench_page_1_cycles,50808
dcmp_top,bench_page_1_model_cycles,49630
dcmp_top,bench_page_2_cycle_ratio,1.0578
dcmp_top,bench_page_2_cycles,38065
dcmp_top,bench_page_2_model_cycles,35984
dcmp_top,bench_page_3_cycle_ratio,1.0257
dcmp_top,bench_page_3_cycles,46259
dcmp_top,bench_page_3_model_cycles,45099
dcmp_top,bench_page_4_cycle_ratio,1.0284
dcmp_top,bench_page_4_cycles,46594
dcmp_top,bench_page_4_model_cycles,45307
dcmp_top,bench_page_5_cycle_ratio,1.0792
dcmp_top,bench_page_5_cycles,33720
dcmp_top,bench_page_5_model_cycles,31244
dcmp_top,bench_page_6_cycle_ratio,1.0169
dcmp_top,bench_page_6_cycles,55990
dcmp_top,bench_page_6_model_cycles,55060
dcmp_top,bench_page_7_cycle_ratio,1.0147
dcmp_top,bench_page_7_cycles,56756
dcmp_top,bench_page_7_model_cycles,55934
dcmp_top,bench_page_8_cycle_ratio,1.1436
dcmp_top,bench_page_8_cycles,21429
dcmp_top,bench_page_8_model_cycles,18739
dcmp_top,bench_page_9_cycle_ratio,1.0553
dcmp_top,bench_page_9_cycles,27281
dcmp_top,bench_page_9_model_cycles,25852
dcmp_top,bench_traffic_end_ns,119639
dcmp_top,bench_traffic_start_ns,119.4
dcmp_top,cell_area_um2,10587.1
dcmp_top,core_area_um2,224180
dcmp_top,die_area_um2,228542
dcmp_top,excepted_endpoints,602
dcmp_top,exceptions,13
dcmp_top,hold_slack_ns,0.006628
dcmp_top,max_delays_ns,1.111
dcmp_top,period_ns,1.111
dcmp_top,power_mw,289.991
dcmp_top,setup_slack_ns,0.004669
dcmp_top,synth_cells,36139
dcmp_top,timed_endpoints,51373
dcmp_top,wire_length_um,991304
