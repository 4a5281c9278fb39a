name,figure,value
lecc_chan,bench_channel_gbps,136.53
lecc_chan,bench_read_latency_cycles,5
lecc_chan,cell_area_um2,5402.59
lecc_chan,core_area_um2,8132.14
lecc_chan,die_area_um2,8622.03
lecc_chan,excepted_endpoints,0
lecc_chan,exceptions,4
lecc_chan,hold_slack_ns,0.006666
lecc_chan,period_ns,0.9375
lecc_chan,power_mw,9.47068
lecc_chan,setup_slack_ns,0.02187
lecc_chan,synth_cells,25986
lecc_chan,timed_endpoints,34534
lecc_chan,wire_length_um,243804
lecc_chan_counter_clear,bench_channel_gbps,136.53
lecc_chan_counter_clear,bench_read_latency_cycles,5
lecc_chan_counter_clear,cell_area_um2,5426.17
lecc_chan_counter_clear,core_area_um2,8132.14
lecc_chan_counter_clear,die_area_um2,8622.03
lecc_chan_counter_clear,excepted_endpoints,0
lecc_chan_counter_clear,exceptions,4
lecc_chan_counter_clear,hold_slack_ns,0.006549
lecc_chan_counter_clear,period_ns,0.9375
lecc_chan_counter_clear,power_mw,9.41608
lecc_chan_counter_clear,setup_slack_ns,0.026029
lecc_chan_counter_clear,synth_cells,26052
lecc_chan_counter_clear,timed_endpoints,34536
lecc_chan_counter_clear,wire_length_um,243541
lecc_top,bench_channel_gbps,136.53
lecc_top,bench_read_latency_cycles,5
lecc_top,cell_area_um2,3546.28
lecc_top,core_area_um2,109847
lecc_top,die_area_um2,112908
lecc_top,excepted_endpoints,16
lecc_top,exceptions,7
lecc_top,hold_slack_ns,0.00451
lecc_top,max_delays_ns,0.9375
lecc_top,period_ns,0.9375
lecc_top,power_mw,125.923
lecc_top,setup_slack_ns,0.084871
lecc_top,synth_cells,13143
lecc_top,timed_endpoints,32236
lecc_top,wire_length_um,648190
lecc_top_counter_clear,bench_channel_gbps,136.53
lecc_top_counter_clear,bench_read_latency_cycles,5
lecc_top_counter_clear,cell_area_um2,3515.02
lecc_top_counter_clear,core_area_um2,109847
lecc_top_counter_clear,die_area_um2,112908
lecc_top_counter_clear,excepted_endpoints,16
lecc_top_counter_clear,exceptions,7
lecc_top_counter_clear,hold_slack_ns,0.007412
lecc_top_counter_clear,max_delays_ns,0.9375
lecc_top_counter_clear,period_ns,0.9375
lecc_top_counter_clear,power_mw,98.4632
lecc_top_counter_clear,setup_slack_ns,0.07907
lecc_top_counter_clear,synth_cells,13289
lecc_top_counter_clear,timed_endpoints,32224
lecc_top_counter_clear,wire_length_um,631235
