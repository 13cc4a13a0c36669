# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = txd
export DESIGN_NICKNAME = txd

export TXD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# RTL files come from design.json, so the flow and the bench read the same list.
TXD_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TXD_ROOT)/design.json)
export VERILOG_FILES ?= $(addprefix $(TXD_ROOT)/,$(TXD_RTL))
export SYNTH_HDL_FRONTEND = slang

# THREADS
# mk/flow.mk gives every stage its NUM_CORES, so no stage takes the count of
# the machine that runs it.

# CONSTRAINTS
# The flow reads the functional SDC with scan_en left free, so that shift
# paths are repaired too. TXD_SDC lets the clock tree step read it again once
# SDC_FILE is gone.
export SDC_FILE = $(TXD_ROOT)/constraints/func/txd.sdc
export TXD_SDC = $(SDC_FILE)
export TXD_SCAN_EN_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 909

# LIBRARIES AND CORNERS
# RVT cells are loaded for area and leakage recovery before the tree alone
# (flow/recover.tcl). Every other step keeps them as dont_use
# (FLOW_DONT_USE in mk/flow.mk), so that synthesis and repair pick LVT first.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast

TXD_MACROS = fakeram7_128x64 fakeram7_64x28 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(TXD_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(TXD_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Clock wire estimates follow the tree's layers (flow/setrc.tcl).
export LAYER_PARASITICS_FILE = $(TXD_ROOT)/flow/setrc.tcl

# The SRAM views are typical only, so both corners read the same file.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The area script maps for delay with one mapping pass. On the first full RTL
# the stock speed script took ABC 733 s against 249 s, for 3% less cell area.
export SYNTH_SCRIPT = $(TXD_ROOT)/flow/synth.tcl
export ABC_AREA = 1

# FLOORPLAN
# flow/floorplan.py sets DIE_AREA and CORE_AREA from the synthesized area and
# places the macros, keep-outs and pin regions.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(TXD_ROOT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(TXD_ROOT)/flow/scan_swap.tcl

# PLACEMENT
# Placement settings stand in a file of their own, so that a change there
# places again and does not synthesize again.
include $(TXD_ROOT)/flow/place.mk

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE AND ROUTING
# Their settings stand in files of their own, so that a change there rebuilds
# the tree or the routing and not synthesis.
include $(TXD_ROOT)/flow/cts.mk
include $(TXD_ROOT)/flow/route.mk

# REPORTS
# The flow's metrics reports took about five minutes a stage at this size, so
# they are left out. Timing by stage comes from the runs' own reports and from
# sign-off.
export SKIP_REPORT_METRICS = 1

# CI VARIANT
# CI judges constraints, floorplan, scan chains and supplies rather than
# timing, and stops after global placement. It drops the floorplan's timing
# repair and the timing-driven and routability-driven placement, which take
# most of the time on this size.
ifeq ($(FLOW_VARIANT),ci)
export REMOVE_ABC_BUFFERS = 1
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -overflow 0.3
endif
