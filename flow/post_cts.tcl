source $::env(TXD_ROOT)/flow/sram_clock.tcl

# PORT DELAYS AFTER THE TREE
# The port delays count from the mean clock arrival, which exists only now,
# so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(TXD_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Buffers from the tree and the repair have no supply nets yet.
global_connect
