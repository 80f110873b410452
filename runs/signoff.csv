name,figure,value
jpe_channel,bench_cycles,7094
jpe_channel,bench_edge_rate,2
jpe_channel,bench_latency_cycles,9
jpe_channel,bench_mbist_cycles,8668
jpe_channel,cell_area_um2,332400
jpe_channel,core_area_um2,923196
jpe_channel,die_area_um2,939681
jpe_channel,excepted_endpoints,5894
jpe_channel,exceptions,11
jpe_channel,hold_slack_ns,0.06932
jpe_channel,max_delays_ns,48.695
jpe_channel,period_ns,8.695
jpe_channel,power_mw,21.6376
jpe_channel,setup_slack_ns,0.706369
jpe_channel,synth_cells,18964
jpe_channel,timed_endpoints,18296
jpe_channel,wire_length_um,1.34692e+06
jpe_channel_rev1,bench_cycles,7094
jpe_channel_rev1,bench_edge_rate,2
jpe_channel_rev1,bench_latency_cycles,9
jpe_channel_rev1,bench_mbist_cycles,8668
jpe_channel_rev1,cell_area_um2,325977
jpe_channel_rev1,core_area_um2,923196
jpe_channel_rev1,die_area_um2,939681
jpe_channel_rev1,excepted_endpoints,5740
jpe_channel_rev1,exceptions,11
jpe_channel_rev1,hold_slack_ns,0.060647
jpe_channel_rev1,max_delays_ns,48.695
jpe_channel_rev1,period_ns,8.695
jpe_channel_rev1,power_mw,21.2989
jpe_channel_rev1,setup_slack_ns,0.066313
jpe_channel_rev1,synth_cells,18784
jpe_channel_rev1,timed_endpoints,17966
jpe_channel_rev1,wire_length_um,1.27981e+06
jpe_top,bench_cycles,7094
jpe_top,bench_edge_rate,2
jpe_top,bench_latency_cycles,9
jpe_top,bench_mbist_cycles,8668
jpe_top,cell_area_um2,134879
jpe_top,core_area_um2,4.66982e+06
jpe_top,die_area_um2,4.68842e+06
jpe_top,excepted_endpoints,4516
jpe_top,exceptions,13
jpe_top,hold_slack_ns,0.076321
jpe_top,max_delays_ns,48.695
jpe_top,period_ns,8.695
jpe_top,power_mw,97.9594
jpe_top,setup_slack_ns,0.414856
jpe_top,synth_cells,3252
jpe_top,timed_endpoints,12388
jpe_top,wire_length_um,872743
jpe_top_rev1,bench_cycles,7094
jpe_top_rev1,bench_edge_rate,2
jpe_top_rev1,bench_latency_cycles,9
jpe_top_rev1,bench_mbist_cycles,8668
jpe_top_rev1,cell_area_um2,132168
jpe_top_rev1,core_area_um2,4.66982e+06
jpe_top_rev1,die_area_um2,4.68842e+06
jpe_top_rev1,excepted_endpoints,4390
jpe_top_rev1,exceptions,13
jpe_top_rev1,hold_slack_ns,0.053424
jpe_top_rev1,max_delays_ns,48.695
jpe_top_rev1,period_ns,8.695
jpe_top_rev1,power_mw,96.3132
jpe_top_rev1,setup_slack_ns,0.143895
jpe_top_rev1,synth_cells,3187
jpe_top_rev1,timed_endpoints,12076
jpe_top_rev1,wire_length_um,867787
