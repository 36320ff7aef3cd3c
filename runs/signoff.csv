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
