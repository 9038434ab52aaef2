name,figure,value
hist_lane,bench_bist_cycles,10264
hist_lane,bench_count_latency_cycles,6
hist_lane,bench_readout_cycles,2587
hist_lane,bench_rebase_cycles,962
hist_lane,bench_timestamps_per_cycle,4
hist_lane,cell_area_um2,149507
hist_lane,core_area_um2,248725
hist_lane,die_area_um2,260467
hist_lane,excepted_endpoints,0
hist_lane,exceptions,6
hist_lane,hold_slack_ns,0.071643
hist_lane,period_ns,13.333
hist_lane,power_mw,6.01849
hist_lane,setup_slack_ns,0.10124
hist_lane,synth_cells,19415
hist_lane,timed_endpoints,12966
hist_lane,wire_length_um,637106
hist_top,bench_bist_cycles,10264
hist_top,bench_count_latency_cycles,6
hist_top,bench_readout_cycles,2587
hist_top,bench_rebase_cycles,962
hist_top,bench_timestamps_per_cycle,4
hist_top,cell_area_um2,107765
hist_top,core_area_um2,5.94535e+06
hist_top,die_area_um2,6.0003e+06
hist_top,excepted_endpoints,402
hist_top,exceptions,14
hist_top,hold_slack_ns,0.031277
hist_top,max_delays_ns,120.033
hist_top,multicycles,3
hist_top,period_ns,13.333
hist_top,power_mw,127.411
hist_top,setup_slack_ns,0.588724
hist_top,synth_cells,5624
hist_top,timed_endpoints,14465
hist_top,wire_length_um,1.54866e+06
