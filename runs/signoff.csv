name,figure,value
hist_lane,bench_bist_cycles,10264
hist_lane,bench_count_latency_cycles,6
hist_lane,bench_readout_cycles,2587
hist_lane,bench_rebase_cycles,962
hist_lane,bench_timestamps_per_cycle,4
hist_lane,cell_area_um2,149691
hist_lane,core_area_um2,248725
hist_lane,die_area_um2,260467
hist_lane,excepted_endpoints,0
hist_lane,exceptions,6
hist_lane,hold_slack_ns,0.039667
hist_lane,period_ns,13.333
hist_lane,power_mw,5.82793
hist_lane,setup_slack_ns,0.15422
hist_lane,synth_cells,19415
hist_lane,timed_endpoints,12966
hist_lane,wire_length_um,633992
