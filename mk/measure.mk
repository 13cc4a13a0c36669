# SETTINGS
MEASURE_PYTHON ?= python3
MEASURE_OUT ?= build/measure
MEASURE_RESULTS ?= build/txd/results/asap7/txd/base
MEASURE_THREADS ?= 2

# The newest placed or routed database, with its parasitics once routed
MEASURE_CANDIDATES = $(wildcard $(addprefix $(MEASURE_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb))
MEASURE_NEWEST = $(if $(MEASURE_CANDIDATES),$(firstword $(shell ls -t $(MEASURE_CANDIDATES))))
MEASURE_DB ?= $(or $(MEASURE_NEWEST),$(MEASURE_RESULTS)/3_place.odb)
MEASURE_SPEF ?= $(if $(filter %/6_final.odb,$(MEASURE_DB)),$(wildcard $(MEASURE_RESULTS)/6_final.spef))
MEASURE_FLOORPLAN ?= $(MEASURE_RESULTS)/2_floorplan.odb
MEASURE_PLACED ?= $(MEASURE_RESULTS)/3_place.odb

# The newest database after the clock tree, for the failure runs
MEASURE_TREE_CANDIDATES = $(wildcard $(addprefix $(MEASURE_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb))
MEASURE_TREE_NEWEST = $(if $(MEASURE_TREE_CANDIDATES),$(firstword $(shell ls -t $(MEASURE_TREE_CANDIDATES))))
MEASURE_TREE ?= $(or $(MEASURE_TREE_NEWEST),$(MEASURE_RESULTS)/4_cts.odb)
MEASURE_TREE_SPEF ?= $(if $(filter %/6_final.odb,$(MEASURE_TREE)),$(wildcard $(MEASURE_RESULTS)/6_final.spef))
MEASURE_NETLISTS = $(wildcard $(MEASURE_RESULTS)/1_synth.v $(MEASURE_RESULTS)/1_2_yosys.v)
MEASURE_SYNTH ?= $(or $(firstword $(MEASURE_NETLISTS)),$(MEASURE_RESULTS)/1_2_yosys.v)

MEASURE = $(MEASURE_PYTHON) scripts/measure

.PHONY: measure measure-stage-balance measure-latency measure-replicas measure-vt-share measure-outline \
	measure-reset-xcheck measure-clock-tree measure-failures

# Every script runs, so that all tables are printed, and the target fails if one did.
measure:
	@status=0; \
	for target in measure-stage-balance measure-latency measure-replicas measure-vt-share measure-outline \
		measure-reset-xcheck measure-clock-tree; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

measure-stage-balance:
	$(MEASURE)/stage_balance.py --design $(MEASURE_DB) $(if $(MEASURE_SPEF),--spef $(MEASURE_SPEF)) \
		--work $(MEASURE_OUT)

measure-latency:
	$(MEASURE)/latency.py --threads $(MEASURE_THREADS) --work $(MEASURE_OUT)

measure-replicas:
	$(MEASURE)/replicas.py --before $(MEASURE_SYNTH) --after $(MEASURE_DB) --work $(MEASURE_OUT)

measure-vt-share:
	$(MEASURE)/vt_share.py --design $(MEASURE_DB) --work $(MEASURE_OUT)

measure-outline:
	$(MEASURE)/outline.py --design $(MEASURE_FLOORPLAN) --later $(MEASURE_DB) --work $(MEASURE_OUT)

measure-reset-xcheck:
	$(MEASURE)/reset_xcheck.py --netlist $(MEASURE_SYNTH) --work $(MEASURE_OUT)

measure-clock-tree:
	$(MEASURE)/clock_tree.py --design $(MEASURE_DB) $(if $(MEASURE_SPEF),--spef $(MEASURE_SPEF)) \
		--work $(MEASURE_OUT)

# Each script on inputs that it must fail, and one that it must pass
measure-failures:
	$(MEASURE_PYTHON) tests/measure/run_failures.py --work $(MEASURE_OUT)/failures --netlist $(MEASURE_SYNTH) \
		--placed $(MEASURE_PLACED) --tree $(MEASURE_TREE) $(if $(MEASURE_TREE_SPEF),--tree-spef $(MEASURE_TREE_SPEF))

# Pin and cell density and the router's markers by bin, as pictures and a table.
# It judges nothing: the maps show where detailed routing has to work hardest.
MEASURE_MARKERS ?= $(wildcard $(subst /results/,/reports/,$(MEASURE_RESULTS))/5_route_drc.rpt)

.PHONY: measure-density
measure-density:
	mkdir -p $(MEASURE_OUT)
	openroad -python -exit -no_splash -threads 1 scripts/measure/density_map.py $(MEASURE_DB) \
		$(if $(MEASURE_MARKERS),--markers $(MEASURE_MARKERS)) --out $(MEASURE_OUT)/density

# New-tile stream rate against the L1 latency, and the wait from a block return to its response,
# on the top-level testbench with a port monitor around it
.PHONY: measure-stream
measure-stream:
	$(MEASURE)/stream_rate.py --threads $(MEASURE_THREADS) --work $(MEASURE_OUT)/stream
