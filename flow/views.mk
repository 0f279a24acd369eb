# Hand-off views

# The Makefile reads this file ahead of its own paths and first target, so the paths here are written out.
.DEFAULT_GOAL := all

VIEWS := build/views
VIEWS_WORK := build/views_work
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_LAYOUT := build/flow/10_eco.odb

.PHONY: views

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
	python3 scripts/scan_chains.py build/flow/10_eco.def $(addprefix --lef ,$(SCAN_LEF)) -o $@

# IR drop at 1.25 times peak on the typical parasitics of the views
$(VIEWS)/rma_engine.ir.rpt: $(VIEWS)/rma_engine_TT.spef build/flow/bumps.csv scripts/ir_peak.py
	$(MAKE) --no-print-directory check-ir CHECK_STAGE=final CHECK_SPEF=$(VIEWS)/rma_engine_TT.spef IR_REPORT=$@

VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rma_engine_$(corner).lib $(VIEWS)/rma_engine_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/rma_engine_$(mode).sdc) \
    $(addprefix $(VIEWS)/rma_engine.,gds v lef bumps.csv stil ir.rpt)

views: $(VIEW_FILES)
	@echo "views: $(VIEWS) holds $(words $(VIEW_FILES)) files"
