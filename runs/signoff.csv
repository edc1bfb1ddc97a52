name,figure,value
dcmp_lane,bench_bytes_per_cycle_per_lane,1.642
dcmp_lane,bench_cycles,106456
dcmp_lane,bench_page_0_cycle_ratio,1.0096
dcmp_lane,bench_page_0_cycles,48801
dcmp_lane,bench_page_0_model_cycles,48337
dcmp_lane,bench_page_10_cycle_ratio,1.0083
dcmp_lane,bench_page_10_cycles,41286
dcmp_lane,bench_page_10_model_cycles,40945
dcmp_lane,bench_page_11_cycle_ratio,1.1167
dcmp_lane,bench_page_11_cycles,19485
dcmp_lane,bench_page_11_model_cycles,17448
dcmp_lane,bench_page_12_cycle_ratio,1.0861
dcmp_lane,bench_page_12_cycles,18676
dcmp_lane,bench_page_12_model_cycles,17196
dcmp_lane,bench_page_13_cycle_ratio,1.0465
dcmp_lane,bench_page_13_cycles,13496
dcmp_lane,bench_page_13_model_cycles,12896
dcmp_lane,bench_page_14_cycle_ratio,1.0462
dcmp_lane,bench_page_14_cycles,16998
dcmp_lane,bench_page_14_model_cycles,16247
dcmp_lane,bench_page_15_cycle_ratio,1.0342
dcmp_lane,bench_page_15_cycles,13656
dcmp_lane,bench_page_15_model_cycles,13205
dcmp_lane,bench_page_1_cycle_ratio,1.0117
dcmp_lane,bench_page_1_cycles,50213
dcmp_lane,bench_page_1_model_cycles,49630
dcmp_lane,bench_page_2_cycle_ratio,1.0227
dcmp_lane,bench_page_2_cycles,36802
dcmp_lane,bench_page_2_model_cycles,35984
dcmp_lane,bench_page_3_cycle_ratio,1.0126
dcmp_lane,bench_page_3_cycles,45669
dcmp_lane,bench_page_3_model_cycles,45099
dcmp_lane,bench_page_4_cycle_ratio,1.0131
dcmp_lane,bench_page_4_cycles,45900
dcmp_lane,bench_page_4_model_cycles,45307
dcmp_lane,bench_page_5_cycle_ratio,1.029
dcmp_lane,bench_page_5_cycles,32149
dcmp_lane,bench_page_5_model_cycles,31244
dcmp_lane,bench_page_6_cycle_ratio,1.0058
dcmp_lane,bench_page_6_cycles,55381
dcmp_lane,bench_page_6_model_cycles,55060
dcmp_lane,bench_page_7_cycle_ratio,1.0053
dcmp_lane,bench_page_7_cycles,56228
dcmp_lane,bench_page_7_model_cycles,55934
dcmp_lane,bench_page_8_cycle_ratio,1.0366
dcmp_lane,bench_page_8_cycles,19424
dcmp_lane,bench_page_8_model_cycles,18739
dcmp_lane,bench_page_9_cycle_ratio,1.0064
dcmp_lane,bench_page_9_cycles,26017
dcmp_lane,bench_page_9_model_cycles,25852
dcmp_lane,bench_traffic_end_ns,118391
dcmp_lane,bench_traffic_start_ns,119.4
dcmp_lane,cell_area_um2,7867.89
dcmp_lane,core_area_um2,22544.6
dcmp_lane,die_area_um2,23879.9
dcmp_lane,excepted_endpoints,4
dcmp_lane,exceptions,5
dcmp_lane,hold_slack_ns,0.008851
dcmp_lane,period_ns,1.111
dcmp_lane,power_mw,43.5472
dcmp_lane,setup_slack_ns,0.065534
dcmp_lane,synth_cells,39173
dcmp_lane,timed_endpoints,39256
dcmp_lane,wire_length_um,312084
dcmp_top,bench_bytes_per_cycle_per_lane,1.642
dcmp_top,bench_cycles,106456
dcmp_top,bench_page_0_cycle_ratio,1.0096
dcmp_top,bench_page_0_cycles,48801
dcmp_top,bench_page_0_model_cycles,48337
dcmp_top,bench_page_10_cycle_ratio,1.0083
dcmp_top,bench_page_10_cycles,41286
dcmp_top,bench_page_10_model_cycles,40945
dcmp_top,bench_page_11_cycle_ratio,1.1167
dcmp_top,bench_page_11_cycles,19485
dcmp_top,bench_page_11_model_cycles,17448
dcmp_top,bench_page_12_cycle_ratio,1.0861
dcmp_top,bench_page_12_cycles,18676
dcmp_top,bench_page_12_model_cycles,17196
dcmp_top,bench_page_13_cycle_ratio,1.0465
dcmp_top,bench_page_13_cycles,13496
dcmp_top,bench_page_13_model_cycles,12896
dcmp_top,bench_page_14_cycle_ratio,1.0462
dcmp_top,bench_page_14_cycles,16998
dcmp_top,bench_page_14_model_cycles,16247
dcmp_top,bench_page_15_cycle_ratio,1.0342
dcmp_top,bench_page_15_cycles,13656
dcmp_top,bench_page_15_model_cycles,13205
dcmp_top,bench_page_1_cycle_ratio,1.0117
dcmp_top,bench_page_1_cycles,50213
dcmp_top,bench_page_1_model_cycles,49630
dcmp_top,bench_page_2_cycle_ratio,1.0227
dcmp_top,bench_page_2_cycles,36802
dcmp_top,bench_page_2_model_cycles,35984
dcmp_top,bench_page_3_cycle_ratio,1.0126
dcmp_top,bench_page_3_cycles,45669
dcmp_top,bench_page_3_model_cycles,45099
dcmp_top,bench_page_4_cycle_ratio,1.0131
dcmp_top,bench_page_4_cycles,45900
dcmp_top,bench_page_4_model_cycles,45307
dcmp_top,bench_page_5_cycle_ratio,1.029
dcmp_top,bench_page_5_cycles,32149
dcmp_top,bench_page_5_model_cycles,31244
dcmp_top,bench_page_6_cycle_ratio,1.0058
dcmp_top,bench_page_6_cycles,55381
dcmp_top,bench_page_6_model_cycles,55060
dcmp_top,bench_page_7_cycle_ratio,1.0053
dcmp_top,bench_page_7_cycles,56228
dcmp_top,bench_page_7_model_cycles,55934
dcmp_top,bench_page_8_cycle_ratio,1.0366
dcmp_top,bench_page_8_cycles,19424
dcmp_top,bench_page_8_model_cycles,18739
dcmp_top,bench_page_9_cycle_ratio,1.0064
dcmp_top,bench_page_9_cycles,26017
dcmp_top,bench_page_9_model_cycles,25852
dcmp_top,bench_traffic_end_ns,118391
dcmp_top,bench_traffic_start_ns,119.4
dcmp_top,cell_area_um2,12343.3
dcmp_top,core_area_um2,224180
dcmp_top,die_area_um2,228542
dcmp_top,excepted_endpoints,602
dcmp_top,exceptions,13
dcmp_top,hold_slack_ns,0.016435
dcmp_top,max_delays_ns,1.111
dcmp_top,period_ns,1.111
dcmp_top,power_mw,296.696
dcmp_top,setup_slack_ns,0.01676
dcmp_top,synth_cells,47015
dcmp_top,timed_endpoints,59533
dcmp_top,wire_length_um,1.07404e+06
