# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk ring_clk}]
}

# CASE ANALYSIS
# Functional mode takes each reset through its synchronizer. The flow holds
# scan_mode at 0 as well, because the pin is static during test and its bypass
# paths would otherwise reach the ring outputs as clk paths.
set_case_analysis 0 [get_ports scan_mode]
# The flow exports TXD_SCAN_EN_FREE and leaves scan_en free, so that the shift
# paths get hold repair along with the functional ones. scan_en then takes no
# setup check here, because it is held at 0 in functional mode and changes
# only in test: the shift constraints leave it free and time it against the
# 10 ns tester clock. Timed at 909 ps, its tree to every flip-flop failed by
# 208 ps after the clock tree.
if {[info exists ::env(TXD_SCAN_EN_FREE)]} {
  set_false_path -setup -from [get_ports scan_en]
} else {
  # Functional mode holds scan shift off.
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM models have a typical view only, so they take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x28}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Filter quad port
set_input_delay {*}$core -max 590 [get_ports -filter "direction == input" flt_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" flt_*]
set_output_delay {*}$core -max 590 [get_ports -filter "direction == output" flt_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" flt_*]

# L1 miss and block ports
set_input_delay {*}$core -max 410 [get_ports -filter "direction == input" l1_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" l1_*]
set_output_delay {*}$core -max 410 [get_ports -filter "direction == output" l1_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" l1_*]

# Ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Test
# Chain 7 shifts the ring domain, so its pins count against ring_clk.
set test_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 410 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 410 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs
set_input_delay {*}$ring -max 410 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 410 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# RESETS
# Each reset pin asserts at any time and is released through synchronizers,
# so it has no input delay. ring_rst_n also has a synchronizer in the core
# domain for the microcode crossing. The paths of both pins, into the
# synchronizers and through the asserting arcs to registers and ready outputs,
# must settle within one core period.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A reset that asserts asynchronously has no hold requirement.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing ends in a two-stage
# synchronizer or in FIFO words qualified by one, so a path between the domains
# must only arrive within one core period, which keeps the bits of a Gray
# pointer within one cycle of each other.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Crossings have no hold requirement, since the synchronizer absorbs the skew.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
