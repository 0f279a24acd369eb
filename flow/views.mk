# Hand-off views

# The Makefile reads this file after the design's paths.
.DEFAULT_GOAL := all

VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_LAYOUT := $(FLOW)/final.odb
TIMER := sta -no_splash -exit

.PHONY: views views-check views-check-abstract views-check-abstract-case views-check-sdc views-check-sdc-case \
    views-check-scan views-compare views-compare-case

# Timing model and parasitics of each corner, in a session of its own
# The typical session also writes the abstract.
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(VIEW_LAYOUT) flow/views.tcl flow/settings.tcl \
    $(wildcard constraints/*.sdc)
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW_CORNER=$* $(LAYOUT) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_TT.lib
	test -s $@

# Constraints of each mode with the budgets' reference pins written out
$(VIEWS)/$(DESIGN)_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) flow/handoff_sdc.tcl \
    $(wildcard constraints/*.sdc)
	@mkdir -p $(LOGS)
	HANDOFF_MODE=$* HANDOFF_SDC=$@ $(LAYOUT) flow/handoff_sdc.tcl 2>&1 | tee $(LOGS)/views_$*_sdc.log

# Layout, netlist and bump map of the final stage
$(VIEWS)/$(DESIGN).gds: $(FLOW)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(VIEW_LAYOUT)
	@mkdir -p $(VIEWS)
	cp $(FLOW)/final.v $@

$(VIEWS)/$(DESIGN).bumps.csv: $(VIEW_LAYOUT)
	@mkdir -p $(VIEWS)
	cp $(FLOW)/bumps.csv $@

# Chain description of the final layout
$(VIEWS)/$(DESIGN).stil: $(VIEW_LAYOUT) scripts/scan_chains.py
	@mkdir -p $(VIEWS)
	python3 scripts/scan_chains.py $(FLOW)/final.def $(addprefix --lef ,$(SCAN_LEF)) -o $@

# IR drop at 1.25 times peak on the typical parasitics of the views and the workload's activity
# The idle power check keeps the workload's activity with a copy of the layout it simulated. It runs again unless
# that copy is this layout, and the report fails without the activity rather than estimate it.
VIEW_ACTIVITY := $(BUILD)/checks/idle/peak.saif

$(VIEWS)/$(DESIGN).ir.rpt: $(VIEWS)/$(DESIGN)_TT.spef $(FLOW)/bumps.csv scripts/ir_peak.py
	cmp -s $(BUILD)/checks/idle/layout.def $(FLOW)/final.def && test -s $(VIEW_ACTIVITY) || \
	    $(MAKE) --no-print-directory check-idle CHECK_STAGE=final
	$(MAKE) --no-print-directory check-ir CHECK_STAGE=final CHECK_SPEF=$(VIEWS)/$(DESIGN)_TT.spef IR_REPORT=$@ \
	    IR_ACTIVITY=$(VIEW_ACTIVITY)

VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) \
    $(addprefix $(VIEWS)/$(DESIGN).,gds v lef bumps.csv stil ir.rpt)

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
	$(call ABSTRACT_CHECK,$(VIEWS)/$(DESIGN).lef,pass)

views-check-abstract-case:
	@mkdir -p $(VIEWS_WORK)
	sed 's/\<irq\>/irq_n/' $(VIEWS)/$(DESIGN).lef > $(VIEWS_WORK)/renamed_pin.lef
	$(call ABSTRACT_CHECK,$(VIEWS_WORK)/renamed_pin.lef,fail)

# Constraints of each mode against the final netlist, the kit's and the macros' Liberty and the parasitics
# The router's timer reads every mode at both corners, and OpenSTA reads the functional mode as a second tool. OpenSTA
# passes no clock through a clock gate whose test enable is held at 1, so in shift mode it leaves the gated
# registers unclocked.
SDC_CHECK = SDC_CHECK_FILE=$(2) SDC_CHECK_CORNER=$(3) SDC_CHECK_EXPECT=$(4) SDC_CHECK_NETLIST=$(VIEWS)/$(DESIGN).v \
    SDC_CHECK_SPEF=$(VIEWS)/$(DESIGN)_$(3).spef $(1) scripts/views_sdc.tcl

views-check-sdc:
	$(call SDC_CHECK,$(LAYOUT),$(VIEWS)/$(DESIGN)_func.sdc,SS,pass)
	$(call SDC_CHECK,$(LAYOUT),$(VIEWS)/$(DESIGN)_func.sdc,FF,pass)
	$(call SDC_CHECK,$(LAYOUT),$(VIEWS)/$(DESIGN)_shift.sdc,SS,pass)
	$(call SDC_CHECK,$(LAYOUT),$(VIEWS)/$(DESIGN)_shift.sdc,FF,pass)
	$(call SDC_CHECK,$(TIMER),$(VIEWS)/$(DESIGN)_func.sdc,SS,pass)

views-check-sdc-case:
	@mkdir -p $(VIEWS_WORK)
	sed 's/get_ports rst_n\]/get_ports rst_nn]/' $(VIEWS)/$(DESIGN)_func.sdc > $(VIEWS_WORK)/wrong_port.sdc
	$(call SDC_CHECK,$(LAYOUT),$(VIEWS_WORK)/wrong_port.sdc,SS,fail)
	$(call SDC_CHECK,$(TIMER),$(VIEWS_WORK)/wrong_port.sdc,SS,fail)

# Shift simulation on the views' chain description and netlist, with its own corrupted description
views-check-scan: scan-case
	python3 scripts/scan_shift.py --description $(VIEWS)/$(DESIGN).stil --netlist $(VIEWS)/$(DESIGN).v \
	    --simulator "$(SIMULATE_NETLIST)" --work $(VIEWS_WORK)/scan --top $(DESIGN) --self-test

# Timing models against flat timing of the routed block at the slow and fast corners
COMPARE = python3 scripts/views_compare.py --layout-tool "$(LAYOUT)" --views $(VIEWS) --work $(VIEWS_WORK)/compare

views-compare:
	$(COMPARE) --corners SS FF --report $(VIEWS_WORK)/compare.rpt

views-compare-case:
	$(COMPARE) --corners SS --model-corner FF --report $(VIEWS_WORK)/compare_case.rpt --expect-fail
