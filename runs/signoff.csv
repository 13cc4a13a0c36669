name,figure,value
txd,bench_max_hit_latency,6
txd,bench_pause_quad_cycles,1
txd,bench_quad_cycles,1
txd,bench_tile_cycles,4
txd,cell_area_um2,20000.8
txd,core_area_um2,39583
txd,die_area_um2,41327.9
txd,excepted_endpoints,2260
txd,exceptions,15
txd,hold_slack_ns,0.008124
txd,max_delays_ns,10.909
txd,period_ns,0.909
txd,power_mw,39.614
txd,setup_slack_ns,0.002016
txd,synth_cells,160187
txd,timed_endpoints,54713
txd,wire_length_um,817827
