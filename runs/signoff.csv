name,figure,value
hte_lane,bench_idle_write_share_pct,87
hte_lane,bench_lane_mpps,893
hte_lane,bench_lookup_latency_cycles,6
hte_lane,cell_area_um2,5637.27
hte_lane,core_area_um2,24547.6
hte_lane,die_area_um2,24547.6
hte_lane,excepted_endpoints,0
hte_lane,exceptions,1
hte_lane,hold_slack_ns,0.001043
hte_lane,period_ns,1
hte_lane,power_mw,33.2592
hte_lane,setup_slack_ns,0.010102
hte_lane,synth_cells,26963
hte_lane,timed_endpoints,30390
hte_lane,wire_length_um,578415
