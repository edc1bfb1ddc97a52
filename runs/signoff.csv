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
