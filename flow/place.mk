# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(TXD_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(TXD_ROOT)/flow/place_repair.tcl
