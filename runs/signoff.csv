name,figure,value
hub,bench_down_dp1024_cycles,269
hub,bench_short_dp8_cycles,16
hub,bench_up_dp1024_cycles,267
hub,cell_area_um2,7668.63
hub,core_area_um2,133529
hub,die_area_um2,134271
hub,excepted_endpoints,190
hub,exceptions,13
hub,hold_slack_ns,0.00968
hub,max_delays_ns,1
hub,period_ns,1
hub,power_mw,121.466
hub,setup_slack_ns,0.00041
hub,synth_cells,40928
hub,timed_endpoints,39438
hub,wire_length_um,472360
hub_port,bench_down_dp1024_cycles,269
hub_port,bench_short_dp8_cycles,16
hub_port,bench_up_dp1024_cycles,267
hub_port,cell_area_um2,4500.47
hub_port,core_area_um2,7852.2
hub_port,die_area_um2,7891.86
hub_port,excepted_endpoints,0
hub_port,exceptions,4
hub_port,hold_slack_ns,0.000704
hub_port,period_ns,1
hub_port,power_mw,3.18084
hub_port,setup_slack_ns,0.049954
hub_port,synth_cells,25177
hub_port,timed_endpoints,27434
hub_port,wire_length_um,155212
