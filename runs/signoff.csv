name,figure,value
mma_tile,bench_cycles,2584
mma_tile,bench_tile_int16_macs_per_cycle,8
mma_tile,bench_tile_int8_macs_per_cycle,32
mma_tile,cell_area_um2,2848.99
mma_tile,core_area_um2,4271.65
mma_tile,die_area_um2,4428.54
mma_tile,excepted_endpoints,6398
mma_tile,exceptions,3
mma_tile,hold_slack_ns,0.00757
mma_tile,multicycles,3
mma_tile,period_ns,0.6896
mma_tile,power_mw,19.3175
mma_tile,setup_slack_ns,0.029
mma_tile,synth_cells,15595
mma_tile,timed_endpoints,16297
mma_tile,wire_length_um,97745.9
mma_top,bench_cycles,2932
mma_top,bench_int16_macs_per_cycle,32
mma_top,bench_int8_macs_per_cycle,256
mma_top,bench_lanes,32
mma_top,cell_area_um2,5269.82
mma_top,core_area_um2,20415.7
mma_top,die_area_um2,61827.2
mma_top,die_aspect_ratio,1.25
mma_top,excepted_endpoints,14910
mma_top,exceptions,5
mma_top,hold_slack_ns,0.007164
mma_top,int16_rate_ratio,1
mma_top,int8_rate_ratio,1
mma_top,multicycles,3
mma_top,period_ns,0.6896
mma_top,power_mw,246.458
mma_top,setup_slack_ns,0.039986
mma_top,synth_cells,21179
mma_top,timed_endpoints,46297
mma_top,wire_length_um,882673
