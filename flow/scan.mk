# Scan stitching, chain description and shift simulation

# The Makefile reads this file after the design's paths and ahead of its first target, so the default goal is
# handed back.
.DEFAULT_GOAL := all

.PHONY: stitch scan-chains scan-case scan-sim

# Stitch stage, between global placement and repair
INPUTS_4_stitch = $(KEYS)/4_gplace.key flow/scan_stitch.tcl flow/scan_common.tcl $(FLOW_COMMON)
$(KEYS)/4_stitch.key: $(KEYS)/4_gplace.key

$(FLOW)/4_stitch.odb: $(KEYS)/4_stitch.key | $(FLOW)/4_gplace.odb
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/4_stitch.log

stitch: $(FLOW)/4_stitch.odb

# Macros of the design description
# The Makefile's MACROS lists the macro types of both blocks for the flow's views. The checks take the design's own.
DESIGN_MACROS := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' \
    $(DESCRIPTION))

# Chain description and netlist of the stitched stage, or of a later one named by SCAN_STAGE
SCAN_STAGE ?= 4_stitch
SCAN_LEF = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[LR]_1x_*.lef) \
    $(foreach macro,$(DESIGN_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

$(BUILD)/scan/$(DESIGN).stil: $(FLOW)/$(SCAN_STAGE).odb scripts/scan_chains.py
	@mkdir -p $(BUILD)/scan
	python3 scripts/scan_chains.py $(FLOW)/$(SCAN_STAGE).def $(addprefix --lef ,$(SCAN_LEF)) -o $@

$(BUILD)/scan/$(DESIGN).v: $(FLOW)/$(SCAN_STAGE).odb scripts/scan_netlist.tcl
	@mkdir -p $(BUILD)/scan
	SCAN_ODB=$(FLOW)/$(SCAN_STAGE).odb SCAN_NETLIST=$@ $(LAYOUT) scripts/scan_netlist.tcl

scan-chains: $(BUILD)/scan/$(DESIGN).stil

# Description of a three-cell chain with an inverter between two cells, against the expected one
scan-case:
	@mkdir -p $(BUILD)/scan
	python3 scripts/scan_chains.py tests/cases/scan/three_cells.def --chains 1 $(addprefix --lef ,$(SCAN_LEF)) \
	    -o $(BUILD)/scan/three_cells.stil
	diff tests/cases/scan/three_cells.stil $(BUILD)/scan/three_cells.stil

# Shift simulation, then the same with a corrupted description, which must fail
scan-sim: scan-case $(BUILD)/scan/$(DESIGN).stil $(BUILD)/scan/$(DESIGN).v
	python3 scripts/scan_shift.py --description $(BUILD)/scan/$(DESIGN).stil --netlist $(BUILD)/scan/$(DESIGN).v \
	    --simulator "$(SIMULATE_NETLIST)" --work $(BUILD)/scan/sim --top $(DESIGN) --self-test
