source $::env(TXD_ROOT)/flow/sram_clock.tcl
source $::env(TXD_ROOT)/flow/scan_reorder.tcl

# The reorder edits the database directly, so parasitics are estimated again
# before any resizer command, which would stop with EST-0104.
estimate_parasitics -placement
source $::env(TXD_ROOT)/flow/clock_leaves.tcl
source $::env(TXD_ROOT)/flow/port_clocks.tcl
source $::env(TXD_ROOT)/flow/port_split.tcl

# PORT DELAYS AFTER THE TREE
# The port delays count from the mean clock arrival, which exists only now,
# so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(TXD_SDC)
estimate_parasitics -placement

# The gate copies and the SRAM clock buffers are new loads on their enable and
# feed nets, whose slew reached 719 ps on the first tree without this.
repair_design_helper
repair_timing_helper
detailed_placement

# Buffers from the tree and the repair have no supply nets yet.
global_connect
