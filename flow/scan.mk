# Scan stitching, chain description and shift simulation

# The Makefile reads this file ahead of its own paths and first target, so the paths here are written out and
# the default goal is handed back.
.DEFAULT_GOAL := all

.PHONY: stitch scan-chains scan-case scan-sim

# Stitch stage, between global placement and repair
INPUTS_4_stitch = build/keys/4_gplace.key flow/scan_stitch.tcl flow/scan_common.tcl $(FLOW_COMMON)
build/keys/4_stitch.key: build/keys/4_gplace.key

build/flow/4_stitch.odb: build/keys/4_stitch.key | build/flow/4_gplace.odb
	@mkdir -p build/logs
	$(LAYOUT) flow/scan_stitch.tcl 2>&1 | tee build/logs/4_stitch.log

stitch: build/flow/4_stitch.odb

# Chain description and netlist of the stitched stage, or of a later one named by SCAN_STAGE
SCAN_STAGE ?= 4_stitch
SCAN_LEF = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[LR]_1x_*.lef) \
    $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

build/scan/rma_engine.stil: build/flow/$(SCAN_STAGE).odb scripts/scan_chains.py
	@mkdir -p build/scan
	python3 scripts/scan_chains.py build/flow/$(SCAN_STAGE).def $(addprefix --lef ,$(SCAN_LEF)) -o $@

build/scan/rma_engine.v: build/flow/$(SCAN_STAGE).odb scripts/scan_netlist.tcl
	@mkdir -p build/scan
	SCAN_ODB=build/flow/$(SCAN_STAGE).odb SCAN_NETLIST=$@ $(LAYOUT) scripts/scan_netlist.tcl

scan-chains: build/scan/rma_engine.stil

# Description of a three-cell chain with an inverter between two cells, against the expected one
scan-case:
	@mkdir -p build/scan
	python3 scripts/scan_chains.py tests/cases/scan/three_cells.def --chains 1 $(addprefix --lef ,$(SCAN_LEF)) \
	    -o build/scan/three_cells.stil
	diff tests/cases/scan/three_cells.stil build/scan/three_cells.stil

# Shift simulation, then the same with a corrupted description, which must fail
scan-sim: scan-case build/scan/rma_engine.stil build/scan/rma_engine.v
	python3 scripts/scan_shift.py --description build/scan/rma_engine.stil --netlist build/scan/rma_engine.v \
	    --simulator "$(SIMULATE_NETLIST)" --work build/scan/sim --self-test
