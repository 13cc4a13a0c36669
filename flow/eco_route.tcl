# The stage table (scripts/flow_times.py) reads the thread count from this line.
puts "Using [ord::thread_count] thread(s)"

# ECO ROUTING
# In a session of its own, with the database that flow/eco.tcl wrote after
# its repair, legalization and incremental global routing. The router keeps
# every net that still has its wires through its first three passes (its
# incremental mode) and lays the destroyed ones anew from the guides; it
# still runs pin access and a first pass over the whole block, and on run M
# that first pass took about 26 minutes, as long as the full route's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco_placed.odb 5_1_grt.sdc

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
log_cmd detailed_route {*}$route_args

check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_eco_antennas.log
if { ![design_is_routed] } {
  error "ECO left unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb

# FILL
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
