name,figure,value
mma_tile,bench_cycles,2584
mma_tile,bench_tile_int16_macs_per_cycle,8
mma_tile,bench_tile_int8_macs_per_cycle,32
mma_tile,cell_area_um2,2946.53
mma_tile,core_area_um2,4271.65
mma_tile,die_area_um2,4428.54
mma_tile,excepted_endpoints,6460
mma_tile,exceptions,3
mma_tile,hold_slack_ns,0.006982
mma_tile,multicycles,3
mma_tile,period_ns,0.6896
mma_tile,power_mw,20.8227
mma_tile,setup_slack_ns,0.03865
mma_tile,synth_cells,15992
mma_tile,timed_endpoints,16390
mma_tile,wire_length_um,102416
mma_tile_1550,bench_cycles,2584
mma_tile_1550,bench_tile_int16_macs_per_cycle,8
mma_tile_1550,bench_tile_int8_macs_per_cycle,32
mma_tile_1550,cell_area_um2,2946.53
mma_tile_1550,core_area_um2,4271.65
mma_tile_1550,die_area_um2,4428.54
mma_tile_1550,excepted_endpoints,6460
mma_tile_1550,exceptions,3
mma_tile_1550,hold_slack_ns,0.006982
mma_tile_1550,multicycles,3
mma_tile_1550,period_ns,0.6451
mma_tile_1550,power_mw,22.2344
mma_tile_1550,setup_slack_ns,0.02415
mma_tile_1550,synth_cells,15992
mma_tile_1550,timed_endpoints,16390
mma_tile_1550,wire_length_um,102416
mma_tile_1650,bench_cycles,2584
mma_tile_1650,bench_tile_int16_macs_per_cycle,8
mma_tile_1650,bench_tile_int8_macs_per_cycle,32
mma_tile_1650,cell_area_um2,2946.53
mma_tile_1650,core_area_um2,4271.65
mma_tile_1650,die_area_um2,4428.54
mma_tile_1650,excepted_endpoints,6460
mma_tile_1650,exceptions,3
mma_tile_1650,hold_slack_ns,0.006982
mma_tile_1650,multicycles,3
mma_tile_1650,period_ns,0.606
mma_tile_1650,power_mw,23.6956
mma_tile_1650,setup_slack_ns,0.005495
mma_tile_1650,synth_cells,15992
mma_tile_1650,timed_endpoints,16390
mma_tile_1650,wire_length_um,102416
mma_tile_l16,bench_cycles,5144
mma_tile_l16,bench_tile_int16_macs_per_cycle,4
mma_tile_l16,bench_tile_int8_macs_per_cycle,16
mma_tile_l16,cell_area_um2,2140.88
mma_tile_l16,core_area_um2,3179.02
mma_tile_l16,die_area_um2,3322.94
mma_tile_l16,excepted_endpoints,5316
mma_tile_l16,exceptions,3
mma_tile_l16,hold_slack_ns,0.007862
mma_tile_l16,multicycles,3
mma_tile_l16,period_ns,0.6896
mma_tile_l16,power_mw,12.7329
mma_tile_l16,setup_slack_ns,0.05749
mma_tile_l16,synth_cells,10864
mma_tile_l16,timed_endpoints,13556
mma_tile_l16,wire_length_um,75801.6
mma_top,bench_cycles,2932
mma_top,bench_int16_macs_per_cycle,32
mma_top,bench_int8_macs_per_cycle,256
mma_top,bench_lanes,32
mma_top,bench_load_rows_per_cycle,0.45
mma_top,bench_load_wait_max,2
mma_top,bench_store_rows_per_cycle,0.48
mma_top,bench_store_wait_max,10
mma_top,cell_area_um2,5458.96
mma_top,core_area_um2,20640.9
mma_top,die_area_um2,61827.2
mma_top,die_aspect_ratio,1.25
mma_top,excepted_endpoints,15114
mma_top,exceptions,5
mma_top,hold_slack_ns,0.008021
mma_top,int16_rate_ratio,1
mma_top,int8_rate_ratio,1
mma_top,multicycles,3
mma_top,period_ns,0.6896
mma_top,power_mw,228.807
mma_top,setup_slack_ns,0.06252
mma_top,synth_cells,20666
mma_top,timed_endpoints,46615
mma_top,wire_length_um,902903
mma_top_1550,bench_cycles,2932
mma_top_1550,bench_int16_macs_per_cycle,32
mma_top_1550,bench_int8_macs_per_cycle,256
mma_top_1550,bench_lanes,32
mma_top_1550,bench_load_rows_per_cycle,0.45
mma_top_1550,bench_load_wait_max,2
mma_top_1550,bench_store_rows_per_cycle,0.48
mma_top_1550,bench_store_wait_max,10
mma_top_1550,cell_area_um2,5458.96
mma_top_1550,core_area_um2,20640.9
mma_top_1550,die_area_um2,61827.2
mma_top_1550,die_aspect_ratio,1.25
mma_top_1550,excepted_endpoints,15114
mma_top_1550,exceptions,5
mma_top_1550,hold_slack_ns,0.008021
mma_top_1550,int16_rate_ratio,1
mma_top_1550,int8_rate_ratio,1
mma_top_1550,multicycles,3
mma_top_1550,period_ns,0.6451
mma_top_1550,power_mw,242.628
mma_top_1550,setup_slack_ns,0.03502
mma_top_1550,synth_cells,20666
mma_top_1550,timed_endpoints,46615
mma_top_1550,wire_length_um,902903
mma_top_1650,bench_cycles,2932
mma_top_1650,bench_int16_macs_per_cycle,32
mma_top_1650,bench_int8_macs_per_cycle,256
mma_top_1650,bench_lanes,32
mma_top_1650,bench_load_rows_per_cycle,0.45
mma_top_1650,bench_load_wait_max,2
mma_top_1650,bench_store_rows_per_cycle,0.48
mma_top_1650,bench_store_wait_max,10
mma_top_1650,cell_area_um2,5458.96
mma_top_1650,core_area_um2,20640.9
mma_top_1650,die_area_um2,61827.2
mma_top_1650,die_aspect_ratio,1.25
mma_top_1650,excepted_endpoints,15114
mma_top_1650,exceptions,5
mma_top_1650,hold_slack_ns,0.008021
mma_top_1650,int16_rate_ratio,1
mma_top_1650,int8_rate_ratio,1
mma_top_1650,multicycles,3
mma_top_1650,period_ns,0.606
mma_top_1650,power_mw,256.934
mma_top_1650,setup_slack_ns,0.01192
mma_top_1650,synth_cells,20666
mma_top_1650,timed_endpoints,46615
mma_top_1650,wire_length_um,902903
mma_top_l16,bench_cycles,5748
mma_top_l16,bench_int16_macs_per_cycle,16
mma_top_l16,bench_int8_macs_per_cycle,128
mma_top_l16,bench_lanes,16
mma_top_l16,bench_load_rows_per_cycle,0.45
mma_top_l16,bench_load_wait_max,2
mma_top_l16,bench_store_rows_per_cycle,0.45
mma_top_l16,bench_store_wait_max,10
mma_top_l16,cell_area_um2,5455.66
mma_top_l16,core_area_um2,20698.5
mma_top_l16,die_area_um2,52592.8
mma_top_l16,die_aspect_ratio,1.25
mma_top_l16,excepted_endpoints,15144
mma_top_l16,exceptions,5
mma_top_l16,hold_slack_ns,0.007056
mma_top_l16,int16_rate_ratio,1
mma_top_l16,int8_rate_ratio,1
mma_top_l16,multicycles,3
mma_top_l16,period_ns,0.6896
mma_top_l16,power_mw,160.255
mma_top_l16,setup_slack_ns,0.054842
mma_top_l16,synth_cells,20846
mma_top_l16,timed_endpoints,46676
mma_top_l16,wire_length_um,829877
