name,figure,value
jpe_channel,bench_cycles,7094
jpe_channel,bench_edge_rate,2
jpe_channel,bench_latency_cycles,9
jpe_channel,bench_mbist_cycles,8668
jpe_channel,cell_area_um2,318532
jpe_channel,core_area_um2,923196
jpe_channel,die_area_um2,939681
jpe_channel,excepted_endpoints,5736
jpe_channel,exceptions,11
jpe_channel,hold_slack_ns,0.042357
jpe_channel,max_delays_ns,48.695
jpe_channel,period_ns,8.695
jpe_channel,power_mw,20.9844
jpe_channel,setup_slack_ns,1.05254
jpe_channel,synth_cells,18835
jpe_channel,timed_endpoints,17956
jpe_channel,wire_length_um,1.25801e+06
jpe_top,bench_cycles,7094
jpe_top,bench_edge_rate,2
jpe_top,bench_latency_cycles,9
jpe_top,bench_mbist_cycles,8668
jpe_top,cell_area_um2,124863
jpe_top,core_area_um2,4.66982e+06
jpe_top,die_area_um2,4.68842e+06
jpe_top,excepted_endpoints,4370
jpe_top,exceptions,13
jpe_top,hold_slack_ns,0.037501
jpe_top,max_delays_ns,48.695
jpe_top,period_ns,8.695
jpe_top,power_mw,93.9279
jpe_top,setup_slack_ns,0.155853
jpe_top,synth_cells,3183
jpe_top,timed_endpoints,12066
jpe_top,wire_length_um,844311
