name,figure,value
mma_tile,bench_cycles,2932
mma_tile,bench_int16_macs_per_cycle,32
mma_tile,bench_int8_macs_per_cycle,256
mma_tile,bench_lanes,32
mma_tile,cell_area_um2,2957.67
mma_tile,core_area_um2,4421.53
mma_tile,die_area_um2,4578.66
mma_tile,excepted_endpoints,6194
mma_tile,exceptions,3
mma_tile,hold_slack_ns,0.006584
mma_tile,multicycles,3
mma_tile,period_ns,0.6896
mma_tile,power_mw,10.6662
mma_tile,setup_slack_ns,0.013368
mma_tile,synth_cells,15595
mma_tile,timed_endpoints,15991
mma_tile,wire_length_um,99573.5
mma_top,bench_cycles,2932
mma_top,bench_int16_macs_per_cycle,32
mma_top,bench_int8_macs_per_cycle,256
mma_top,bench_lanes,32
mma_top,cell_area_um2,5658.94
mma_top,core_area_um2,20640.9
mma_top,die_area_um2,61827.2
mma_top,die_aspect_ratio,1.25
mma_top,excepted_endpoints,14324
mma_top,exceptions,5
mma_top,hold_slack_ns,0.003415
mma_top,int16_rate_ratio,1
mma_top,int8_rate_ratio,1
mma_top,multicycles,3
mma_top,period_ns,0.6896
mma_top,power_mw,175.082
mma_top,setup_slack_ns,0.035436
mma_top,synth_cells,21368
mma_top,timed_endpoints,45418
mma_top,wire_length_um,861621
