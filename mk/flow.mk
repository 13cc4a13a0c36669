# SETTINGS
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_WORK ?= $(CURDIR)/build/txd
FLOW_VARIANT ?= base
FLOW_ARGS ?=
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/txd/$(FLOW_VARIANT)
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/txd/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/txd/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/txd/$(FLOW_VARIANT)

# THREADS
# Every stage runs on a fixed count, whatever the machine, so that a run
# repeats exactly. Detailed routing and the ECO, which routes again, have a
# count of their own (flow/route.mk).
FLOW_THREADS = 8
FLOW_ROUTE_THREADS = 12

# The platform overwrites DONT_USE_CELLS in its own config, so the full list
# goes on the command line. DFFHQx4 is added because it has no scan twin, and
# RVT because only the recovery before the tree may use it.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)
FLOW_PYTHON = openroad -python -exit -no_splash -threads $(FLOW_THREADS)
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Steps outside the stock ones get the stock time line at the end of their log.
FLOW_TIMED = env time -a -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.' -o

.PHONY: flow-synth flow-floorplan flow-gp flow-place flow-cts flow-grt flow-route flow-eco flow-final flow-clean
.PHONY: flow-check-placed flow-check-floorplan flow-early flow-ci flow-image flow-times flow-eco-access-test flow-access-repeat

# CONTENT STAMPS
# A checkout is laid anew with new dates, so each stage depends on a stamp of
# its inputs' content, which is rewritten only when that content changes.
FLOW_STAMPS = $(FLOW_OBJECTS)/stamps

define flow_stamp
$$(FLOW_STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call flow_stamp,synth,$(FLOW_RTL) design.json flow/config.mk flow/synth.tcl))
$(eval $(call flow_stamp,sdc,constraints/func/txd.sdc))
$(eval $(call flow_stamp,floorplan,flow/floorplan.py flow/scan_swap.tcl))
$(eval $(call flow_stamp,pdn,flow/pdn.tcl))
$(eval $(call flow_stamp,gp,flow/place.mk flow/scan_stitch.tcl))
$(eval $(call flow_stamp,place,flow/place_repair.tcl))
$(eval $(call flow_stamp,cts,flow/cts.mk flow/setrc.tcl flow/recover.tcl flow/pre_cts.tcl flow/clock_gate_clone.tcl flow/sram_clock.tcl flow/scan_reorder.tcl flow/clock_leaves.tcl flow/port_clocks.tcl flow/port_split.tcl flow/post_cts.tcl))
$(eval $(call flow_stamp,route,flow/route.mk flow/grt.tcl))
$(eval $(call flow_stamp,eco,flow/eco.tcl flow/eco_common.tcl flow/eco_access_regions.py flow/eco_clocks.tcl flow/eco_route.tcl flow/eco_figures.tcl flow/extract.tcl))
$(eval $(call flow_stamp,swap,flow/eco_swap.tcl))

.PHONY: FORCE
FORCE:

flow-synth: $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-gp: $(FLOW_RESULTS)/3_3_place_gp.odb
flow-place: $(FLOW_RESULTS)/3_place.odb
flow-cts: $(FLOW_RESULTS)/4_cts.odb
flow-grt: $(FLOW_RESULTS)/5_1_grt.odb
flow-route: $(FLOW_RESULTS)/5_route.odb
flow-eco: $(FLOW_OBJECTS)/5_2_route_eco.spef
flow-final: $(FLOW_RESULTS)/6_final.gds

# SYNTHESIS
# A new SDC only needs the database step, not Yosys again. The stages after
# Yosys follow the content of its netlist, so that a change of the RTL that
# gives the same netlist (an assertion, a comment) keeps the layout.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys

# The stamp holds the content's hash alone, not the folder's path.
$(FLOW_STAMPS)/netlist.sha: $(FLOW_RESULTS)/1_2_yosys.v FORCE
	@sha256sum < $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/netlist.sha $(FLOW_STAMPS)/sdc.sha
	cp constraints/func/txd.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# FLOORPLAN
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha
	$(FLOW_PYTHON) flow/floorplan.py size $(FLOW_RESULTS)/1_synth.odb $(FLOW_OBJECTS)/core_area.env
	set -a && . $(FLOW_OBJECTS)/core_area.env && set +a && $(ORFS) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb
	$(FLOW_TIMED) $(FLOW_LOGS)/2_2_floorplan_macro.log \
		$(FLOW_PYTHON) flow/floorplan.py place $< $@ > $(FLOW_LOGS)/2_2_floorplan_macro.log 2>&1; \
		status=$$?; cat $(FLOW_LOGS)/2_2_floorplan_macro.log; exit $$status

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb $(FLOW_STAMPS)/pdn.sha
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# PLACEMENT
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/gp.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_STAMPS)/place.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CLOCK TREE
# Clocks are ideal before the tree and M8 and M9 carry no signal, so the wire
# settings of flow/setrc.tcl first matter here.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha
	$(ORFS) do-cts

# ROUTING
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.sha
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) do-5_2_route

# ECO
$(FLOW_RESULTS)/5_2_route.spef: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_STAMPS)/eco.sha
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_TIMED) $(FLOW_LOGS)/5_2_route_rc.log \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_2_route_rc

# Three sessions: the repair on the routed parasitics (flow/eco.tcl), the
# routing and the fill cells (flow/eco_route.tcl) in a session without the
# timing graph's parasitics, and the figures on a new extraction
# (flow/eco_figures.tcl). The ECO places the fill cells itself and writes
# 5_3_fillcell.odb, because the stock fill step reads only 5_2_route.odb.
$(FLOW_RESULTS)/5_2_route_eco_placed.odb: $(FLOW_RESULTS)/5_2_route.spef
	$(FLOW_TIMED) $(FLOW_LOGS)/5_2_route_eco.log \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco

# The routing keeps the wires of every net that the ECO left alone. If the
# router stops on such a wire with DRT-1231 (a pin without an access point
# in a region that the wire reaches), the routing runs again with no wire
# kept, every net laid anew from the ECO's guides (ECO_ROUTE_RELAY=all in
# flow/eco_route.tcl), and the stage table lists both sessions. Any other
# failure stops the build.
$(FLOW_RESULTS)/5_2_route_eco.odb: $(FLOW_RESULTS)/5_2_route_eco_placed.odb
	@rm -f $(FLOW_LOGS)/5_2_route_eco_relay.log
	$(FLOW_TIMED) $(FLOW_LOGS)/5_2_route_eco_route.log \
		$(ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_route_eco_route \
	|| { grep -q 'ERROR DRT-1231' $(FLOW_LOGS)/5_2_route_eco_route.log || exit 1; \
		echo "ECO routing stopped with DRT-1231 on a kept wire: routing again with every net laid anew"; \
		ECO_ROUTE_RELAY=all $(FLOW_TIMED) $(FLOW_LOGS)/5_2_route_eco_relay.log \
		$(ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_route_eco_relay; }

$(FLOW_OBJECTS)/5_2_route_eco.spef: $(FLOW_RESULTS)/5_2_route_eco.odb
	$(FLOW_TIMED) $(FLOW_LOGS)/5_2_route_eco_figures.log \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_figures.tcl RUN_LOG_NAME_STEM=5_2_route_eco_figures

# Vt swaps on the routed database, read with the figures session's
# extraction (flow/eco_swap.tcl). The swapped database takes the place of
# the stock step's copy of 5_3_fillcell.odb.
$(FLOW_RESULTS)/5_4_route_swap.odb: $(FLOW_OBJECTS)/5_2_route_eco.spef $(FLOW_STAMPS)/swap.sha
	$(FLOW_TIMED) $(FLOW_LOGS)/5_4_route_swap.log \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_route_swap

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_4_route_swap.odb
	cp $< $@
	$(ORFS) do-5_route.sdc

# FINISHING
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# CHECKS
# CI builds the ci variant (flow/config.mk) to global placement and checks it.
FLOW_CHECK_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

flow-check-placed: $(FLOW_CHECK_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
		CHECK_ODB=$(FLOW_CHECK_ODB)

flow-check-floorplan: $(FLOW_CHECK_ODB)
	$(FLOW_PYTHON) scripts/check_floorplan.py $(FLOW_RESULTS)/1_synth.odb $(FLOW_CHECK_ODB) flow/config.mk

flow-early: $(FLOW_CHECK_ODB)
	signoff run signoff/txd.toml -j $(FLOW_THREADS) --early $(FLOW_CHECK_ODB) --out build/signoff-early

flow-ci:
	$(MAKE) -f mk/flow.mk FLOW_VARIANT=ci flow-gp
	$(MAKE) -f mk/flow.mk FLOW_VARIANT=ci flow-check-placed
	$(MAKE) -f mk/flow.mk FLOW_VARIANT=ci flow-check-floorplan
	$(MAKE) -f mk/flow.mk FLOW_VARIANT=ci flow-early

# PIN ACCESS CHECK ON BAD INPUTS
# The ECO's check before its routing (flow/eco_common.tcl) must stop on a cell
# moved under kept wires, on a pin left without an access point, on a kept
# wire that touches a pin in a first-pass region without its points, and on
# a preferred point that is not among its pin's class of points, where the
# reading of the points must stop (flow/eco_access_test.tcl). Each case runs the router's pin access on the
# ECO's placed database and writes nothing.
flow-eco-access-test: $(FLOW_RESULTS)/5_2_route_eco_placed.odb
	@mkdir -p $(FLOW_LOGS)
	for case in moved cleared region class; do \
		ECO_ACCESS_CASE=$$case $(ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_access_test.tcl \
			RUN_LOG_NAME_STEM=eco_access_test_$$case || exit 1; \
	done

# PIN ACCESS REPEATED
# The router's pin access again on 5_1_grt.odb, compared pin by pin with the
# points that the routing left (flow/access_repeat.tcl), on the routing's
# thread count. It reads the points that flow/eco.tcl records at its start,
# and builds nothing itself, so it can run beside the ECO's repair. With
# ACCESS_REPEAT_ROUTE=1 the first pass of detailed routing follows, for its
# progress lines.
flow-access-repeat:
	$(ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/access_repeat.tcl RUN_LOG_NAME_STEM=access_repeat

# STAGE TIMES
# Run time, peak memory and threads of every stage from the logs of a run.
FLOW_MEMORY ?=
flow-times:
	python3 scripts/flow_times.py $(FLOW_LOGS) $(if $(FLOW_MEMORY),--memory $(FLOW_MEMORY))

# LAYOUT PICTURE
FLOW_REPORT_ODB ?= $(FLOW_RESULTS)/3_place.odb

flow-image: $(FLOW_REPORT_ODB)
	$(FLOW_PYTHON) flow/layout_image.py $(FLOW_REPORT_ODB) $(FLOW_REPORTS)/layout.png

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports
