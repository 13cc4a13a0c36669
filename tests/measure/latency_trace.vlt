`verilator_config
// Trace the top level and the fill unit only, to keep the dump small.
tracing_off -scope "latency_tb.dut.*.*"
tracing_on -scope "latency_tb.dut.u_fill.*"
