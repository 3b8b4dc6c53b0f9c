name,figure,value
sps_row,bench_alert_latency_cycles,20
sps_row,bench_contended_latency_cycles,24
sps_row,bench_header_rate,1
sps_row,bench_scrub_cycles,30722
sps_row,cell_area_um2,2706.47
sps_row,core_area_um2,11718.1
sps_row,die_area_um2,12237.6
sps_row,excepted_endpoints,77
sps_row,exceptions,9
sps_row,hold_slack_ns,0.004676
sps_row,max_delays_ns,0.833
sps_row,period_ns,0.833
sps_row,power_mw,51.861
sps_row,setup_slack_ns,0.004037
sps_row,synth_cells,14045
sps_row,timed_endpoints,16836
sps_row,wire_length_um,105933
sps_top,bench_alert_latency_cycles,20
sps_top,bench_contended_latency_cycles,24
sps_top,bench_header_rate,1
sps_top,bench_scrub_cycles,30722
sps_top,cell_area_um2,2026.61
sps_top,core_area_um2,124294
sps_top,die_area_um2,125842
sps_top,excepted_endpoints,116
sps_top,exceptions,14
sps_top,hold_slack_ns,0.004292
sps_top,max_delays_ns,4.833
sps_top,period_ns,0.833
sps_top,power_mw,423.421
sps_top,setup_slack_ns,0.010255
sps_top,synth_cells,10173
sps_top,timed_endpoints,12752
sps_top,wire_length_um,166508
