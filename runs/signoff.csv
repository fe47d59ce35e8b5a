name,figure,value
hooghly_mcs,bench_mclk_per_line,4
hooghly_mcs,bench_mixed_mclk_per_line,5.021
hooghly_mcs,bench_traffic_from_ns,402.3
hooghly_mcs,bench_traffic_to_ns,4755.8
hooghly_mcs,cell_area_um2,13030.8
hooghly_mcs,core_area_um2,28329.6
hooghly_mcs,die_area_um2,29893.9
hooghly_mcs,excepted_endpoints,59770
hooghly_mcs,exceptions,68
hooghly_mcs,hold_slack_ns,0.005812
hooghly_mcs,max_delays_ns,22.971
hooghly_mcs,period_ns,0.833
hooghly_mcs,power_mw,68.6981
hooghly_mcs,setup_slack_ns,0.013972
hooghly_mcs,synth_cells,60226
hooghly_mcs,timed_endpoints,124561
hooghly_mcs,wire_length_um,577473
