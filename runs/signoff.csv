name,figure,value
hte,bench_idle_write_share_pct,87
hte,bench_lane_mpps,893
hte,bench_lookup_latency_cycles,6
hte,cell_area_um2,9760.51
hte,core_area_um2,251949
hte,die_area_um2,251949
hte,excepted_endpoints,652
hte,exceptions,11
hte,hold_slack_ns,0.001526
hte,max_delays_ns,1
hte,multicycles,19
hte,period_ns,1
hte,power_mw,281.93
hte,setup_slack_ns,0.002999
hte,synth_cells,41003
hte,timed_endpoints,55748
hte,wire_length_um,1.36917e+06
hte_lane,bench_idle_write_share_pct,87
hte_lane,bench_lane_mpps,893
hte_lane,bench_lookup_latency_cycles,6
hte_lane,cell_area_um2,5562.04
hte_lane,core_area_um2,24547.6
hte_lane,die_area_um2,24547.6
hte_lane,excepted_endpoints,0
hte_lane,exceptions,1
hte_lane,hold_slack_ns,0.000526
hte_lane,period_ns,1
hte_lane,power_mw,33.3705
hte_lane,setup_slack_ns,0.011363
hte_lane,synth_cells,27047
hte_lane,timed_endpoints,30392
hte_lane,wire_length_um,582659
hte_lane_eco,bench_idle_write_share_pct,88
hte_lane_eco,bench_lane_mpps,893
hte_lane_eco,bench_lookup_latency_cycles,6
hte_lane_eco,cell_area_um2,5566.21
hte_lane_eco,core_area_um2,24547.6
hte_lane_eco,die_area_um2,24547.6
hte_lane_eco,excepted_endpoints,0
hte_lane_eco,exceptions,1
hte_lane_eco,hold_slack_ns,0.001893
hte_lane_eco,period_ns,1
hte_lane_eco,power_mw,32.7067
hte_lane_eco,setup_slack_ns,0.010689
hte_lane_eco,synth_cells,28187
hte_lane_eco,timed_endpoints,30400
hte_lane_eco,wire_length_um,588155
