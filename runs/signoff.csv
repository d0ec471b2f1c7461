name,figure,value
enza_rpt,bench_block_latency_cycles,7
enza_rpt,bench_cycles,26297
enza_rpt,bench_keys_per_cycle,7.79
enza_rpt,cell_area_um2,6125.8
enza_rpt,core_area_um2,89708.3
enza_rpt,die_area_um2,89708.3
enza_rpt,excepted_endpoints,8
enza_rpt,exceptions,6
enza_rpt,hold_slack_ns,0.002393
enza_rpt,max_delays_ns,0.5
enza_rpt,period_ns,1
enza_rpt,setup_slack_ns,0.004022
enza_rpt,synth_cells,27122
enza_rpt,timed_endpoints,36422
enza_rpt,wire_length_um,676346
rpt_lane,bench_block_latency_cycles,7
rpt_lane,bench_cycles,26297
rpt_lane,bench_keys_per_cycle,7.79
rpt_lane,cell_area_um2,4582.96
rpt_lane,core_area_um2,11795.1
rpt_lane,die_area_um2,11906.4
rpt_lane,excepted_endpoints,0
rpt_lane,exceptions,1
rpt_lane,hold_slack_ns,0.004023
rpt_lane,period_ns,1
rpt_lane,setup_slack_ns,0.007809
rpt_lane,synth_cells,26774
rpt_lane,timed_endpoints,28428
rpt_lane,wire_length_um,277387
