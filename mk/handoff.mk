# SETTINGS
HANDOFF_PYTHON ?= python3
HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_DB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_SIGNOFF ?= $(SIGNOFF_RUN_OUT)
HANDOFF_PARASITICS ?= $(HANDOFF_SIGNOFF)/parasitics
HANDOFF_CORNERS = SS TT FF

# Difference allowed between a model arc and the flat timing
HANDOFF_TOLERANCE_PS ?= 5

HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_RC_RULES = $(HANDOFF_PLATFORM)/rcx_patterns.rules
HANDOFF_SRAM_LIBERTY = $(addprefix $(HANDOFF_PLATFORM)/lib/NLDM/,fakeram7_128x64.lib fakeram7_64x28.lib fakeram_256x64.lib)

# The platform's Liberty files of one corner, every Vt. The newer 250407 copy
# of one fast-corner file is left out, because it defines the same cells again.
handoff_liberty = $(sort $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT, \
	$(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2[12]*.lib*)))) $(HANDOFF_SRAM_LIBERTY)

HANDOFF_OPENROAD = openroad -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_SCRIPTS = scripts/handoff
HANDOFF_WORK = $(HANDOFF_OUT)/work

HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/lib/txd_$(corner).lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/spef/txd_$(corner).spef)
HANDOFF_SDCS = $(HANDOFF_OUT)/sdc/func/txd.sdc $(HANDOFF_OUT)/sdc/shift/txd.sdc
HANDOFF_COMPARISONS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/compare_$(corner).log)

.PHONY: handoff handoff-views handoff-check handoff-failures handoff-latency

# Views first, then the checks on them, so that a failed check leaves the views to look at
handoff:
	@status=0; \
	for target in handoff-views handoff-check handoff-failures handoff-latency; do \
		$(MAKE) --no-print-directory -k $$target || status=1; \
	done; \
	exit $$status

handoff-views: $(HANDOFF_OUT)/gds/txd.gds $(HANDOFF_OUT)/lef/txd.lef $(HANDOFF_SDCS) $(HANDOFF_SPEFS) $(HANDOFF_LIBS)

handoff-check: $(HANDOFF_COMPARISONS) $(HANDOFF_WORK)/check_lef.log

# DATABASE
# The views follow the content of the final database and GDS, and never run
# the flow themselves, so a missing database stops here.
HANDOFF_STAMP = $(HANDOFF_WORK)/database.sha

$(HANDOFF_STAMP): FORCE
	@mkdir -p $(@D)
	@test -f $(HANDOFF_DB) -a -f $(HANDOFF_GDS) || { echo "handoff: no $(HANDOFF_DB) or $(HANDOFF_GDS)"; exit 1; }
	@sha256sum $(HANDOFF_DB) $(HANDOFF_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# GDS
$(HANDOFF_OUT)/gds/txd.gds: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

# ABSTRACT AND NETLISTS
$(HANDOFF_OUT)/lef/txd.lef: $(HANDOFF_STAMP) $(HANDOFF_SCRIPTS)/physical_views.tcl
	@mkdir -p $(@D) $(HANDOFF_OUT)/netlist $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$@ HANDOFF_NETLIST=$(HANDOFF_OUT)/netlist/txd.v \
		HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_OUT)/netlist/txd_physical.v \
		$(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/physical_views.tcl > $(HANDOFF_WORK)/physical_views.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/physical_views.log; exit 1; }

$(HANDOFF_WORK)/check_lef.log: $(HANDOFF_OUT)/lef/txd.lef $(HANDOFF_SCRIPTS)/check_lef.py
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/check_lef.py $< > $@.new; status=$$?; cat $@.new; \
		if [ $$status -eq 0 ]; then mv $@.new $@; fi; exit $$status

# CONSTRAINTS
$(HANDOFF_OUT)/sdc/%/txd.sdc: constraints/%/txd.sdc
	@mkdir -p $(@D)
	cp $< $@

# The views are written without the SDC's driving cell. On the clock port it
# would add its own delay to every arc, and on data inputs it would count the
# top's driver twice.
$(HANDOFF_WORK)/views_func.sdc: constraints/func/txd.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@.new || true
	@removed=$$(( $$(wc -l < $<) - $$(wc -l < $@.new) )); \
	if [ $$removed -ne 1 ]; then echo "views SDC: expected one set_driving_cell line, removed $$removed"; exit 1; fi
	mv $@.new $@

# PARASITICS
# The sign-off SPEF of the corner is taken when it exists, else the routed
# wires are extracted with the platform's rules.
$(HANDOFF_OUT)/spef/txd_%.spef: $(HANDOFF_STAMP)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	if [ -f $(HANDOFF_PARASITICS)/$*.spef ]; then \
		cp $(HANDOFF_PARASITICS)/$*.spef $@; \
	else \
		HANDOFF_DB=$(HANDOFF_DB) HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) HANDOFF_SPEF=$@ \
			$(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/extract.tcl > $(HANDOFF_WORK)/extract_$*.log 2>&1 \
			|| { tail -5 $(HANDOFF_WORK)/extract_$*.log; rm -f $@; exit 1; }; \
	fi

# TIMING MODELS
# One session a corner, because with several corners loaded the fast view
# took the slow corner's clock-to-output.
$(HANDOFF_OUT)/lib/txd_%.lib: $(HANDOFF_OUT)/spef/txd_%.spef $(HANDOFF_WORK)/views_func.sdc \
		$(HANDOFF_SCRIPTS)/timing_view.tcl $(HANDOFF_SCRIPTS)/derate_sdf.py $(HANDOFF_SCRIPTS)/anchor_outputs.py
	@mkdir -p $(@D)
	HANDOFF_LIBERTY="$(call handoff_liberty,$*)" HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$< \
		HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/views_func.sdc) HANDOFF_CORNER=$* HANDOFF_MODEL=$@ \
		HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SCRIPTS=$(abspath $(HANDOFF_SCRIPTS)) \
		$(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/timing_view.tcl > $(HANDOFF_WORK)/timing_view_$*.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/timing_view_$*.log; rm -f $@; exit 1; }

# MODEL AGAINST FLAT TIMING
# The flat tables are kept for a look after a failed comparison.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/flat_$(corner).tsv)

$(HANDOFF_WORK)/flat_%.tsv: $(HANDOFF_OUT)/spef/txd_%.spef $(HANDOFF_WORK)/views_func.sdc $(HANDOFF_SCRIPTS)/flat_arcs.tcl
	HANDOFF_LIBERTY="$(call handoff_liberty,$*)" HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$< \
		HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/views_func.sdc) HANDOFF_FLAT=$@ \
		$(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/flat_arcs.tcl > $(HANDOFF_WORK)/flat_$*.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/flat_$*.log; rm -f $@; exit 1; }

$(HANDOFF_WORK)/compare_%.log: $(HANDOFF_OUT)/lib/txd_%.lib $(HANDOFF_WORK)/flat_%.tsv $(HANDOFF_SCRIPTS)/compare_liberty.py
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/compare_liberty.py --liberty $< --flat $(HANDOFF_WORK)/flat_$*.tsv \
		--corner $* --tolerance-ps $(HANDOFF_TOLERANCE_PS) > $@.new; status=$$?; cat $@.new; \
		if [ $$status -eq 0 ]; then mv $@.new $@; fi; exit $$status

# Each script on a copy with one fault, which it must catch, and on the views as built
handoff-failures: $(HANDOFF_OUT)/lib/txd_SS.lib $(HANDOFF_WORK)/flat_SS.tsv $(HANDOFF_OUT)/lef/txd.lef
	$(HANDOFF_PYTHON) tests/handoff/run_failures.py --liberty $(HANDOFF_OUT)/lib/txd_SS.lib \
		--flat $(HANDOFF_WORK)/flat_SS.tsv --lef $(HANDOFF_OUT)/lef/txd.lef \
		--tolerance-ps $(HANDOFF_TOLERANCE_PS) --work $(HANDOFF_WORK)/failures

# LATENCY REPORT
handoff-latency:
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/latency_report.py --signoff $(HANDOFF_SIGNOFF) \
		--threads $(HANDOFF_THREADS) --work $(HANDOFF_WORK)/latency --out $(HANDOFF_OUT)/latency.rst
