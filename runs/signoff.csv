name,figure,value
mlse_tile,bench_cycles,1631
mlse_tile,bench_latency_cycles,20
mlse_tile,bench_throughput_gbd,106.366
mlse_tile,cell_area_um2,4132.57
mlse_tile,core_area_um2,6505.95
mlse_tile,die_area_um2,6740.86
mlse_tile,excepted_endpoints,5788
mlse_tile,exceptions,5
mlse_tile,hold_slack_ns,0.005359
mlse_tile,max_delays_ns,2.928
mlse_tile,period_ns,0.889
mlse_tile,power_mw,28.0013
mlse_tile,setup_slack_ns,0.007716
mlse_tile,synth_cells,24587
mlse_tile,timed_endpoints,24229
mlse_tile,wire_length_um,177491
mlse_tile_spares,bench_cycles,1631
mlse_tile_spares,bench_latency_cycles,20
mlse_tile_spares,bench_throughput_gbd,106.366
mlse_tile_spares,cell_area_um2,4165.46
mlse_tile_spares,core_area_um2,6505.95
mlse_tile_spares,die_area_um2,6740.86
mlse_tile_spares,excepted_endpoints,5788
mlse_tile_spares,exceptions,5
mlse_tile_spares,hold_slack_ns,0.005359
mlse_tile_spares,max_delays_ns,2.928
mlse_tile_spares,period_ns,0.889
mlse_tile_spares,power_mw,28.0032
mlse_tile_spares,setup_slack_ns,0.007716
mlse_tile_spares,synth_cells,24587
mlse_tile_spares,timed_endpoints,24229
mlse_tile_spares,wire_length_um,177708
mlse_top,bench_cycles,1631
mlse_top,bench_latency_cycles,20
mlse_top,bench_throughput_gbd,106.366
mlse_top,cell_area_um2,1149.72
mlse_top,core_area_um2,138706
mlse_top,die_area_um2,140575
mlse_top,excepted_endpoints,8
mlse_top,exceptions,68
mlse_top,hold_slack_ns,0.009536
mlse_top,max_delays_ns,0.889
mlse_top,period_ns,0.889
mlse_top,power_mw,454.421
mlse_top,setup_slack_ns,0.023946
mlse_top,synth_cells,2744
mlse_top,timed_endpoints,16288
mlse_top,wire_length_um,238277
mlse_top_eco1,bench_cycles,1631
mlse_top_eco1,bench_latency_cycles,20
mlse_top_eco1,bench_throughput_gbd,106.366
mlse_top_eco1,cell_area_um2,1196.35
mlse_top_eco1,core_area_um2,138706
mlse_top_eco1,die_area_um2,140575
mlse_top_eco1,excepted_endpoints,8
mlse_top_eco1,exceptions,68
mlse_top_eco1,hold_slack_ns,0.009365
mlse_top_eco1,max_delays_ns,0.889
mlse_top_eco1,period_ns,0.889
mlse_top_eco1,power_mw,454.627
mlse_top_eco1,setup_slack_ns,0.023421
mlse_top_eco1,synth_cells,3020
mlse_top_eco1,timed_endpoints,16388
mlse_top_eco1,wire_length_um,245141
mlse_top_spares,bench_cycles,1631
mlse_top_spares,bench_latency_cycles,20
mlse_top_spares,bench_throughput_gbd,106.366
mlse_top_spares,cell_area_um2,1245.69
mlse_top_spares,core_area_um2,138706
mlse_top_spares,die_area_um2,140575
mlse_top_spares,excepted_endpoints,8
mlse_top_spares,exceptions,68
mlse_top_spares,hold_slack_ns,0.009364
mlse_top_spares,max_delays_ns,0.889
mlse_top_spares,period_ns,0.889
mlse_top_spares,power_mw,454.658
mlse_top_spares,setup_slack_ns,0.023427
mlse_top_spares,synth_cells,3020
mlse_top_spares,timed_endpoints,16388
mlse_top_spares,wire_length_um,245346
