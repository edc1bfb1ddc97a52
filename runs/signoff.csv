name,figure,value
dcmp_lane,bench_bytes_per_cycle_per_lane,1.637
dcmp_lane,bench_cycles,106753
dcmp_lane,bench_page_0_cycle_ratio,1.0109
dcmp_lane,bench_page_0_cycles,48862
dcmp_lane,bench_page_0_model_cycles,48337
dcmp_lane,bench_page_10_cycle_ratio,1.0131
dcmp_lane,bench_page_10_cycles,41481
dcmp_lane,bench_page_10_model_cycles,40945
dcmp_lane,bench_page_11_cycle_ratio,1.1329
dcmp_lane,bench_page_11_cycles,19766
dcmp_lane,bench_page_11_model_cycles,17448
dcmp_lane,bench_page_12_cycle_ratio,1.0982
dcmp_lane,bench_page_12_cycles,18884
dcmp_lane,bench_page_12_model_cycles,17196
dcmp_lane,bench_page_13_cycle_ratio,1.0796
dcmp_lane,bench_page_13_cycles,13923
dcmp_lane,bench_page_13_model_cycles,12896
dcmp_lane,bench_page_14_cycle_ratio,1.0794
dcmp_lane,bench_page_14_cycles,17537
dcmp_lane,bench_page_14_model_cycles,16247
dcmp_lane,bench_page_15_cycle_ratio,1.0557
dcmp_lane,bench_page_15_cycles,13941
dcmp_lane,bench_page_15_model_cycles,13205
dcmp_lane,bench_page_1_cycle_ratio,1.015
dcmp_lane,bench_page_1_cycles,50373
dcmp_lane,bench_page_1_model_cycles,49630
dcmp_lane,bench_page_2_cycle_ratio,1.0305
dcmp_lane,bench_page_2_cycles,37080
dcmp_lane,bench_page_2_model_cycles,35984
dcmp_lane,bench_page_3_cycle_ratio,1.016
dcmp_lane,bench_page_3_cycles,45821
dcmp_lane,bench_page_3_model_cycles,45099
dcmp_lane,bench_page_4_cycle_ratio,1.0179
dcmp_lane,bench_page_4_cycles,46119
dcmp_lane,bench_page_4_model_cycles,45307
dcmp_lane,bench_page_5_cycle_ratio,1.042
dcmp_lane,bench_page_5_cycles,32556
dcmp_lane,bench_page_5_model_cycles,31244
dcmp_lane,bench_page_6_cycle_ratio,1.0085
dcmp_lane,bench_page_6_cycles,55526
dcmp_lane,bench_page_6_model_cycles,55060
dcmp_lane,bench_page_7_cycle_ratio,1.0077
dcmp_lane,bench_page_7_cycles,56365
dcmp_lane,bench_page_7_model_cycles,55934
dcmp_lane,bench_page_8_cycle_ratio,1.0614
dcmp_lane,bench_page_8_cycles,19890
dcmp_lane,bench_page_8_model_cycles,18739
dcmp_lane,bench_page_9_cycle_ratio,1.0114
dcmp_lane,bench_page_9_cycles,26147
dcmp_lane,bench_page_9_model_cycles,25852
dcmp_lane,bench_traffic_end_ns,118721
dcmp_lane,bench_traffic_start_ns,119.4
dcmp_lane,cell_area_um2,7866.38
dcmp_lane,core_area_um2,22544.6
dcmp_lane,die_area_um2,23879.9
dcmp_lane,excepted_endpoints,4
dcmp_lane,exceptions,5
dcmp_lane,hold_slack_ns,0.008902
dcmp_lane,period_ns,1.111
dcmp_lane,power_mw,43.3186
dcmp_lane,setup_slack_ns,0.057782
dcmp_lane,synth_cells,39011
dcmp_lane,timed_endpoints,39256
dcmp_lane,wire_length_um,324025
dcmp_top,bench_bytes_per_cycle_per_lane,1.637
dcmp_top,bench_cycles,106753
dcmp_top,bench_page_0_cycle_ratio,1.0109
dcmp_top,bench_page_0_cycles,48862
dcmp_top,bench_page_0_model_cycles,48337
dcmp_top,bench_page_10_cycle_ratio,1.0131
dcmp_top,bench_page_10_cycles,41481
dcmp_top,bench_page_10_model_cycles,40945
dcmp_top,bench_page_11_cycle_ratio,1.1329
dcmp_top,bench_page_11_cycles,19766
dcmp_top,bench_page_11_model_cycles,17448
dcmp_top,bench_page_12_cycle_ratio,1.0982
dcmp_top,bench_page_12_cycles,18884
dcmp_top,bench_page_12_model_cycles,17196
dcmp_top,bench_page_13_cycle_ratio,1.0796
dcmp_top,bench_page_13_cycles,13923
dcmp_top,bench_page_13_model_cycles,12896
dcmp_top,bench_page_14_cycle_ratio,1.0794
dcmp_top,bench_page_14_cycles,17537
dcmp_top,bench_page_14_model_cycles,16247
dcmp_top,bench_page_15_cycle_ratio,1.0557
dcmp_top,bench_page_15_cycles,13941
dcmp_top,bench_page_15_model_cycles,13205
dcmp_top,bench_page_1_cycle_ratio,1.015
dcmp_top,bench_page_1_cycles,50373
dcmp_top,bench_page_1_model_cycles,49630
dcmp_top,bench_page_2_cycle_ratio,1.0305
dcmp_top,bench_page_2_cycles,37080
dcmp_top,bench_page_2_model_cycles,35984
dcmp_top,bench_page_3_cycle_ratio,1.016
dcmp_top,bench_page_3_cycles,45821
dcmp_top,bench_page_3_model_cycles,45099
dcmp_top,bench_page_4_cycle_ratio,1.0179
dcmp_top,bench_page_4_cycles,46119
dcmp_top,bench_page_4_model_cycles,45307
dcmp_top,bench_page_5_cycle_ratio,1.042
dcmp_top,bench_page_5_cycles,32556
dcmp_top,bench_page_5_model_cycles,31244
dcmp_top,bench_page_6_cycle_ratio,1.0085
dcmp_top,bench_page_6_cycles,55526
dcmp_top,bench_page_6_model_cycles,55060
dcmp_top,bench_page_7_cycle_ratio,1.0077
dcmp_top,bench_page_7_cycles,56365
dcmp_top,bench_page_7_model_cycles,55934
dcmp_top,bench_page_8_cycle_ratio,1.0614
dcmp_top,bench_page_8_cycles,19890
dcmp_top,bench_page_8_model_cycles,18739
dcmp_top,bench_page_9_cycle_ratio,1.0114
dcmp_top,bench_page_9_cycles,26147
dcmp_top,bench_page_9_model_cycles,25852
dcmp_top,bench_traffic_end_ns,118721
dcmp_top,bench_traffic_start_ns,119.4
dcmp_top,cell_area_um2,12265.7
dcmp_top,core_area_um2,224180
dcmp_top,die_area_um2,228542
dcmp_top,excepted_endpoints,602
dcmp_top,exceptions,13
dcmp_top,hold_slack_ns,0.014574
dcmp_top,max_delays_ns,1.111
dcmp_top,period_ns,1.111
dcmp_top,power_mw,295.675
dcmp_top,setup_slack_ns,0.03539
dcmp_top,synth_cells,46224
dcmp_top,timed_endpoints,59533
dcmp_top,wire_length_um,1.04818e+06
