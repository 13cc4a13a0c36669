# The stage table (scripts/flow_times.py) reads the thread count from this line.
puts "Using [ord::thread_count] thread(s)"

# FIGURES AFTER THE ECO
# The filled database is read again and extracted. The extractor drops the
# router's patches from the database in this session, which writes no
# database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(TXD_ROOT)/flow/eco_common.tcl
source $::env(TXD_ROOT)/flow/eco_clocks.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_2_route_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_2_route_eco.spef
}
report_eco_figures final
lassign [eco_clock_latencies clk] mean latencies
eco_clock_report final $mean $latencies [eco_clock_port_registers] [eco_clock_leaves $latencies]
