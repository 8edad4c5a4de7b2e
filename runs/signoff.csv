name,figure,value
mlse_tile,bench_cycles,1631
mlse_tile,bench_latency_cycles,20
mlse_tile,bench_throughput_gbd,106.366
mlse_tile,cell_area_um2,4342.41
mlse_tile,core_area_um2,6486.47
mlse_tile,die_area_um2,6720.8
mlse_tile,excepted_endpoints,4104
mlse_tile,exceptions,3
mlse_tile,hold_slack_ns,0.008415
mlse_tile,max_delays_ns,1.778
mlse_tile,period_ns,0.889
mlse_tile,power_mw,28.7394
mlse_tile,setup_slack_ns,0.019781
mlse_tile,synth_cells,24287
mlse_tile,timed_endpoints,24235
mlse_tile,wire_length_um,172071
