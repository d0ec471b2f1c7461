name,figure,value
rpt_lane,bench_block_latency_cycles,7
rpt_lane,bench_cycles,26297
rpt_lane,bench_keys_per_cycle,7.79
rpt_lane,cell_area_um2,4562.85
rpt_lane,core_area_um2,11795.1
rpt_lane,die_area_um2,11906.4
rpt_lane,excepted_endpoints,0
rpt_lane,exceptions,1
rpt_lane,hold_slack_ns,-0.021782
rpt_lane,period_ns,1
rpt_lane,power_mw,72.3779
rpt_lane,setup_slack_ns,-0.114846
rpt_lane,synth_cells,26861
rpt_lane,timed_endpoints,28428
rpt_lane,wire_length_um,288102
