# The stage table (scripts/flow_times.py) reads the thread count from this line.
puts "Using [ord::thread_count] thread(s)"

read_db $::env(RESULTS_DIR)/5_2_route.odb

# The extractor drops the router's patches from the database it reads, so it
# runs in a session of its own and the ECO reads the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
