# Texture block decoder (txd), flat ASAP7 macro. Limits from the specification.
kind = "block"
kit = "asap7"
cells = 320000                 # ceiling: twice the specification's corrected estimate of about 160,000 cells at four lanes

[limits]
ir_drop_pct = 3.0              # per rail, static

[routing]
top_layer = "M7"               # signals and clocks on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]               # memory power estimates; the models carry none
fakeram_256x64 = 1.6
fakeram7_128x64 = 0.6
fakeram7_64x28 = 0.6

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909              # 1.1 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0               # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

# Clocks, scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz shift on both clocks
uncertainty_ns = [0.008, 0.027]

# Ports, functional mode
[[timing.port]]
name = "flt_*"
modes = ["func"]
input_ns = [0.0, 0.590]        # 65% of the core period
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "l1_*"
modes = ["func"]
input_ns = [0.0, 0.410]        # 45% of the core period
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]          # 40% of the ring period
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Ports, scan shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]          # 40% of the shift period
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and hit latency, from the workload's FIGURE lines
[[goal]]
figure = "bench_tile_cycles"
max = 4.0

[[goal]]
figure = "bench_quad_cycles"
max = 1.0

[[goal]]
figure = "bench_max_hit_latency"
max = 6.0

# Outline fixed at RTL freeze: 54% utilization and 1.2:1, die 222.48 um x 185.76 um
[[goal]]
figure = "die_area_um2"
min = 41326.0
max = 41330.0

[[goal]]
figure = "die_width_um"
min = 222.43
max = 222.53

[[goal]]
figure = "die_height_um"
min = 185.71
max = 185.81
