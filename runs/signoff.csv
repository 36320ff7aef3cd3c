name,figure,value
mma_tile,bench_cycles,2584
mma_tile,bench_tile_int16_macs_per_cycle,8
mma_tile,bench_tile_int8_macs_per_cycle,32
mma_tile,cell_area_um2,2901.76
mma_tile,core_area_um2,4271.65
mma_tile,die_area_um2,4428.54
mma_tile,excepted_endpoints,6194
mma_tile,exceptions,3
mma_tile,hold_slack_ns,0.007935
mma_tile,multicycles,3
mma_tile,period_ns,0.6896
mma_tile,power_mw,19.1329
mma_tile,setup_slack_ns,0.028402
mma_tile,synth_cells,15595
mma_tile,timed_endpoints,15991
mma_tile,wire_length_um,97846.3
mma_top,bench_cycles,2932
mma_top,bench_int16_macs_per_cycle,32
mma_top,bench_int8_macs_per_cycle,256
mma_top,bench_lanes,32
mma_top,cell_area_um2,5532.47
mma_top,core_area_um2,20791
mma_top,die_area_um2,61827.2
mma_top,die_aspect_ratio,1.25
mma_top,excepted_endpoints,14324
mma_top,exceptions,5
mma_top,hold_slack_ns,0.006678
mma_top,int16_rate_ratio,1
mma_top,int8_rate_ratio,1
mma_top,multicycles,3
mma_top,period_ns,0.6896
mma_top,power_mw,242.943
mma_top,setup_slack_ns,0.043575
mma_top,synth_cells,21405
mma_top,timed_endpoints,45418
mma_top,wire_length_um,847353
