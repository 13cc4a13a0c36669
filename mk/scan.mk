# SETTINGS
SCAN_PYTHON ?= python3
SCAN_OUT ?= build/scan
SCAN_RESULTS ?= build/txd/results/asap7/txd/base
SCAN_ODB ?= $(SCAN_RESULTS)/6_final.odb
SCAN_THREADS ?= 2

# The flow's netlist is taken when it exists. A database given on the
# command line is always written out afresh, so the two never disagree.
SCAN_NETLIST ?= $(if $(filter command line,$(origin SCAN_ODB)),,$(wildcard $(SCAN_RESULTS)/6_final.v))

SCAN_SOURCE = $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--odb $(SCAN_ODB))

.PHONY: scan-flush scan-flush-failures

scan-flush:
	$(SCAN_PYTHON) scripts/scan/scan_flush.py $(SCAN_SOURCE) --threads $(SCAN_THREADS) --work $(SCAN_OUT)/flush

# A copy of the netlist with three chains broken must fail on exactly those
scan-flush-failures:
	$(SCAN_PYTHON) tests/scan/run_failures.py $(SCAN_SOURCE) --threads $(SCAN_THREADS) --work $(SCAN_OUT)/failures
