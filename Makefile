# Texture block decoder: model, bench, flow and sign-off targets.

SHELL := /bin/bash
PYTHON ?= python3
VENV ?= build/venv
SIGNOFF_OUT ?= build/signoff-ci

.PHONY: all venv model-test vectors ucode bench mutants unit ci-function signoff clean

all: bench

include mk/model.mk

# PYTHON ENVIRONMENT
venv: $(VENV)/.done

$(VENV)/.done: model/requirements.txt model/requirements-astc.txt
	$(PYTHON) -m venv $(VENV)
	$(VENV)/bin/pip install --quiet -r model/requirements.txt -r model/requirements-astc.txt
	touch $@

# MODEL AND VECTORS
model-test: venv
	$(VENV)/bin/python -m pytest model/tests -q

ucode: venv
	$(VENV)/bin/python model/txd_model/microcode.py

vectors: venv ucode
	$(VENV)/bin/python tests/gen_vectors.py

# FUNCTION
bench:
	signoff run signoff/txd.toml --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run signoff/txd.toml --only lock,design,bench,mutants --out build/signoff-mutants

# Unit testbenches of the request port, the controls, the front end and the
# back end, and whole-block runs at two, four and eight lanes. Every one runs,
# and the target fails if any failed.
UNIT_OUT ?= build/unit

unit: venv
	@status=0; \
	UNIT_OUT=$(UNIT_OUT)/req bash tests/unit/req/run.sh || status=1; \
	bash tests/unit/ctrl/run.sh $(UNIT_OUT)/ctrl || status=1; \
	$(VENV)/bin/python tests/unit/front/run_front.py --build $(UNIT_OUT)/front || status=1; \
	$(VENV)/bin/python tests/unit/back/run_back_units.py --work $(UNIT_OUT)/back || status=1; \
	$(VENV)/bin/python tests/unit/lanes/run_lanes.py --build $(UNIT_OUT)/lanes || status=1; \
	exit $$status

clean:
	rm -rf build/signoff-* build/venv

# FLOW AND MEASUREMENTS
include mk/flow.mk
include mk/measure.mk
include mk/scan.mk
include mk/handoff.mk

# SIGN-OFF
# Rebuilds the level from the sources to GDS, then runs every check of the
# sign-off command and the project's own measurements. Every part runs, so
# that all reports are written, and the target fails if any part failed.
# The measurements and the scan flush read only the final database and run
# beside the sign-off run; the hand-off views take its parasitics, so they
# come after it. SIGNOFF_RUN_FLAGS=--record writes the run's figures to
# runs/signoff.csv, which the record check then compares. The machine's
# memory is sampled every 30 seconds into build/memory.log throughout, for
# the stage table (make -f mk/flow.mk flow-times FLOW_MEMORY=build/memory.log).
SIGNOFF_RUN_OUT ?= build/signoff/txd
SIGNOFF_RUN_FLAGS ?=

signoff:
	@mkdir -p build; scripts/memory_sampler.sh build/memory.log & sampler=$$!; trap "kill $$sampler" EXIT; \
	$(MAKE) --no-print-directory flow-final || exit 1; \
	status=0; \
	( side=0; for target in measure measure-failures scan-flush scan-flush-failures; do \
		$(MAKE) --no-print-directory $$target || side=1; \
	done; exit $$side ) & beside=$$!; \
	signoff run signoff/txd.toml -j $(FLOW_THREADS) --out $(SIGNOFF_RUN_OUT) $(SIGNOFF_RUN_FLAGS) || status=1; \
	wait $$beside || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
ci-function:
	signoff run signoff/txd.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)
