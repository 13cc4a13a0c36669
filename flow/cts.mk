# CLOCK TREE
# The builder's own clustering with BUFx12 alone gave the narrowest spread on
# run D's placement. Leaf buffers are sized toward the mean arrival after the
# tree (flow/clock_leaves.tcl). -balance_levels is left out because the
# builder now ignores it. Before the tree, the SRAM clock pins are taken off
# and the clock gates are cloned into groups of 32 registers
# (flow/pre_cts.tcl). The SRAMs join the tree after it is built.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TXD_ROOT)/flow/pre_cts.tcl

# Port delays follow the built tree, so timing repair waits for the SDC to be
# read again after the tree. TNS repair after the tree and after global
# routing stops after the worst tenth of the violating endpoints: on the first
# tree a full pass over 2,034 of them had reached 860 moves in 15 minutes.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TXD_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 10
