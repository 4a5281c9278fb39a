name,figure,value
lecc_chan,bench_channel_gbps,136.53
lecc_chan,bench_read_latency_cycles,5
lecc_chan,cell_area_um2,5845.12
lecc_chan,core_area_um2,8132.14
lecc_chan,die_area_um2,8622.03
lecc_chan,excepted_endpoints,0
lecc_chan,exceptions,4
lecc_chan,hold_slack_ns,0.004508
lecc_chan,period_ns,0.9375
lecc_chan,power_mw,9.93349
lecc_chan,setup_slack_ns,0.02721
lecc_chan,synth_cells,25974
lecc_chan,timed_endpoints,33462
lecc_chan,wire_length_um,250978
