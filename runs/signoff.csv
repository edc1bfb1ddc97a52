name,figure,value
dcmp_lane,bench_bytes_per_cycle_per_lane,1.625
dcmp_lane,bench_cycles,107579
dcmp_lane,bench_traffic_end_ns,119639
dcmp_lane,bench_traffic_start_ns,119.4
dcmp_lane,cell_area_um2,7728.96
dcmp_lane,core_area_um2,22544.6
dcmp_lane,die_area_um2,23879.9
dcmp_lane,excepted_endpoints,4
dcmp_lane,exceptions,5
dcmp_lane,hold_slack_ns,0.008663
dcmp_lane,period_ns,1.111
dcmp_lane,power_mw,43.0806
dcmp_lane,setup_slack_ns,0.061969
dcmp_lane,synth_cells,39062
dcmp_lane,timed_endpoints,38600
dcmp_lane,wire_length_um,327881
dcmp_top,bench_bytes_per_cycle_per_lane,1.625
dcmp_top,bench_cycles,107579
dcmp_top,bench_traffic_end_ns,119639
dcmp_top,bench_traffic_start_ns,119.4
dcmp_top,cell_area_um2,10906.4
dcmp_top,core_area_um2,224180
dcmp_top,die_area_um2,228542
dcmp_top,excepted_endpoints,602
dcmp_top,exceptions,13
dcmp_top,hold_slack_ns,0.016547
dcmp_top,max_delays_ns,1.111
dcmp_top,period_ns,1.111
dcmp_top,power_mw,291.307
dcmp_top,setup_slack_ns,0.004582
dcmp_top,synth_cells,36091
dcmp_top,timed_endpoints,51373
dcmp_top,wire_length_um,982377
