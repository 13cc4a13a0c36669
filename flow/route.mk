# ROUTING
# Per-layer capacity for global routing (flow/grt.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(TXD_ROOT)/flow/grt.tcl
