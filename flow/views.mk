# Hand-off views

# The Makefile reads this file ahead of its own paths and first target, so the paths here are written out.
.DEFAULT_GOAL := all

VIEWS := build/views
VIEWS_WORK := build/views_work
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_LAYOUT := build/flow/final.odb
TIMER := sta -no_splash -exit

.PHONY: views views-check views-check-abstract views-check-abstract-case views-check-sdc views-check-sdc-case \
    views-check-scan views-compare views-compare-case

# Timing model and parasitics of each corner, in a session of its own
# The typical session also writes the abstract.
$(VIEWS)/rma_engine_%.lib $(VIEWS)/rma_engine_%.spef: $(VIEW_LAYOUT) flow/views.tcl flow/settings.tcl \
    $(wildcard constraints/*.sdc)
	@mkdir -p $(VIEWS) build/logs
	VIEW_CORNER=$* $(LAYOUT) flow/views.tcl 2>&1 | tee build/logs/views_$*.log

$(VIEWS)/rma_engine.lef: $(VIEWS)/rma_engine_TT.lib
	test -s $@

# Constraints of each mode with the budgets' reference pins written out
$(VIEWS)/rma_engine_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rma_engine_$(corner).spef) flow/handoff_sdc.tcl \
    $(wildcard constraints/*.sdc)
	@mkdir -p build/logs
	HANDOFF_MODE=$* HANDOFF_SDC=$@ $(LAYOUT) flow/handoff_sdc.tcl 2>&1 | tee build/logs/views_$*_sdc.log

# Layout, netlist and bump map of the final stage
$(VIEWS)/rma_engine.gds: build/flow/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/rma_engine.v: $(VIEW_LAYOUT)
	@mkdir -p $(VIEWS)
	cp build/flow/final.v $@

$(VIEWS)/rma_engine.bumps.csv: $(VIEW_LAYOUT)
	@mkdir -p $(VIEWS)
	cp build/flow/bumps.csv $@

# Chain description of the final layout
$(VIEWS)/rma_engine.stil: $(VIEW_LAYOUT) scripts/scan_chains.py
	@mkdir -p $(VIEWS)
	python3 scripts/scan_chains.py build/flow/final.def $(addprefix --lef ,$(SCAN_LEF)) -o $@

# IR drop at 1.25 times peak on the typical parasitics of the views and the workload's activity
# The idle power check keeps the workload's activity with a copy of the layout it simulated. It runs again unless
# that copy is this layout, and the report fails without the activity rather than estimate it.
VIEW_ACTIVITY := build/checks/idle/peak.saif

$(VIEWS)/rma_engine.ir.rpt: $(VIEWS)/rma_engine_TT.spef build/flow/bumps.csv scripts/ir_peak.py
	cmp -s build/checks/idle/layout.def build/flow/final.def && test -s $(VIEW_ACTIVITY) || \
	    $(MAKE) --no-print-directory check-idle CHECK_STAGE=final
	$(MAKE) --no-print-directory check-ir CHECK_STAGE=final CHECK_SPEF=$(VIEWS)/rma_engine_TT.spef IR_REPORT=$@ \
	    IR_ACTIVITY=$(VIEW_ACTIVITY)

VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rma_engine_$(corner).lib $(VIEWS)/rma_engine_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/rma_engine_$(mode).sdc) \
    $(addprefix $(VIEWS)/rma_engine.,gds v lef bumps.csv stil ir.rpt)

views: $(VIEW_FILES)
	@echo "views: $(VIEWS) holds $(words $(VIEW_FILES)) files"

# Read-back of the views in fresh sessions
# Every check runs, and each bad-input case must fail, so one run lists every failure.
VIEW_CHECKS := views-check-abstract-case views-check-abstract views-check-sdc-case views-check-sdc views-check-scan \
    views-compare-case views-compare

views-check: views
	@failed=""; \
	for target in $(VIEW_CHECKS); do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	count=$$(echo $$failed | wc -w); \
	echo "views check: $$(( $(words $(VIEW_CHECKS)) - count )) passed, $$count failed$${failed:+ ($$failed )}"; \
	test -z "$$failed"

# Abstract and timing models as the router reads them, with one pin renamed for the bad case
ABSTRACT_CHECK = ABSTRACT_LEF=$(1) ABSTRACT_EXPECT=$(2) ABSTRACT_WORK=$(VIEWS_WORK)/abstract \
    ABSTRACT_CORNERS="$(VIEW_CORNERS)" $(LAYOUT) scripts/views_abstract.tcl

views-check-abstract:
	$(call ABSTRACT_CHECK,$(VIEWS)/rma_engine.lef,pass)

views-check-abstract-case:
	@mkdir -p $(VIEWS_WORK)
	sed 's/\<irq\>/irq_n/' $(VIEWS)/rma_engine.lef > $(VIEWS_WORK)/renamed_pin.lef
	$(call ABSTRACT_CHECK,$(VIEWS_WORK)/renamed_pin.lef,fail)

# Constraints of each mode against the final netlist, the kit's and the macros' Liberty and the parasitics
# The router's timer reads every mode at both corners, and OpenSTA reads the functional mode as a second tool. OpenSTA
# passes no clock through a clock gate whose test enable is held at 1, so in shift mode it leaves the gated
# registers unclocked.
SDC_CHECK = SDC_CHECK_FILE=$(2) SDC_CHECK_CORNER=$(3) SDC_CHECK_EXPECT=$(4) SDC_CHECK_NETLIST=$(VIEWS)/rma_engine.v \
    SDC_CHECK_SPEF=$(VIEWS)/rma_engine_$(3).spef $(1) scripts/views_sdc.tcl

views-check-sdc:
	$(call SDC_CHECK,$(LAYOUT),$(VIEWS)/rma_engine_func.sdc,SS,pass)
	$(call SDC_CHECK,$(LAYOUT),$(VIEWS)/rma_engine_func.sdc,FF,pass)
	$(call SDC_CHECK,$(LAYOUT),$(VIEWS)/rma_engine_shift.sdc,SS,pass)
	$(call SDC_CHECK,$(LAYOUT),$(VIEWS)/rma_engine_shift.sdc,FF,pass)
	$(call SDC_CHECK,$(TIMER),$(VIEWS)/rma_engine_func.sdc,SS,pass)

views-check-sdc-case:
	@mkdir -p $(VIEWS_WORK)
	sed 's/get_ports rst_n\]/get_ports rst_nn]/' $(VIEWS)/rma_engine_func.sdc > $(VIEWS_WORK)/wrong_port.sdc
	$(call SDC_CHECK,$(LAYOUT),$(VIEWS_WORK)/wrong_port.sdc,SS,fail)
	$(call SDC_CHECK,$(TIMER),$(VIEWS_WORK)/wrong_port.sdc,SS,fail)

# Shift simulation on the views' chain description and netlist, with its own corrupted description
views-check-scan: scan-case
	python3 scripts/scan_shift.py --description $(VIEWS)/rma_engine.stil --netlist $(VIEWS)/rma_engine.v \
	    --simulator "$(SIMULATE_NETLIST)" --work $(VIEWS_WORK)/scan --self-test

# Timing models against flat timing of the routed block at the slow and fast corners
COMPARE = python3 scripts/views_compare.py --layout-tool "$(LAYOUT)" --views $(VIEWS) --work $(VIEWS_WORK)/compare

views-compare:
	$(COMPARE) --corners SS FF --report $(VIEWS_WORK)/compare.rpt

views-compare-case:
	$(COMPARE) --corners SS --model-corner FF --report $(VIEWS_WORK)/compare_case.rpt --expect-fail
