name,figure,value
hub_port,bench_down_dp1024_cycles,387
hub_port,bench_short_dp8_cycles,16
hub_port,bench_up_dp1024_cycles,267
hub_port,cell_area_um2,4514
hub_port,core_area_um2,8169.47
hub_port,die_area_um2,8209.12
hub_port,excepted_endpoints,0
hub_port,exceptions,4
hub_port,hold_slack_ns,0.002938
hub_port,period_ns,1
hub_port,power_mw,3.2363
hub_port,setup_slack_ns,0.051638
hub_port,synth_cells,25072
hub_port,timed_endpoints,27228
hub_port,wire_length_um,153715
