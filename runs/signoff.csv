name,figure,value
txd,bench_max_hit_latency,5
txd,bench_pause_quad_cycles,1
txd,bench_quad_cycles,1
txd,bench_tile_cycles,4
txd,cell_area_um2,19985.8
txd,core_area_um2,39583
txd,die_area_um2,41327.9
txd,excepted_endpoints,1476
txd,exceptions,16
txd,hold_slack_ns,-0.026581
txd,max_delays_ns,10.909
txd,period_ns,0.909
txd,power_mw,37.5347
txd,setup_slack_ns,-0.091949
txd,synth_cells,158251
txd,timed_endpoints,41499
