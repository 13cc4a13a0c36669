# CLOCK TREE
# One buffer size keeps the levels alike, and the levels are balanced across
# the clock gates. Before the tree, the SRAM clock pins are taken off and the
# clock gates are cloned into groups of 32 registers (flow/pre_cts.tcl). The
# SRAMs join the tree after it is built.
export CTS_ARGS = -sink_clustering_enable -balance_levels -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TXD_ROOT)/flow/pre_cts.tcl

# Port delays follow the built tree, so timing repair waits for the SDC to be
# read again after the tree. TNS repair after the tree and after global
# routing stops after the worst tenth of the violating endpoints: on the first
# tree a full pass over 2,034 of them had reached 860 moves in 15 minutes.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TXD_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 10
