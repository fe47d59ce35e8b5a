name,figure,value
hooghly_mcs,bench_mclk_per_line,4
hooghly_mcs,bench_mixed_mclk_per_line,4.991
hooghly_mcs,bench_traffic_from_ns,402.3
hooghly_mcs,bench_traffic_to_ns,4722.4
hooghly_mcs,cell_area_um2,12734
hooghly_mcs,core_area_um2,28329.6
hooghly_mcs,die_area_um2,29893.9
hooghly_mcs,excepted_endpoints,58986
hooghly_mcs,exceptions,68
hooghly_mcs,hold_slack_ns,0.007297
hooghly_mcs,max_delays_ns,22.971
hooghly_mcs,period_ns,0.833
hooghly_mcs,power_mw,68.3892
hooghly_mcs,setup_slack_ns,0.015343
hooghly_mcs,synth_cells,57598
hooghly_mcs,timed_endpoints,123416
hooghly_mcs,wire_length_um,566454
