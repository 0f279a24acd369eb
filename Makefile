# Torbernite-RMA engine build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Design under build
# DESIGN names the top, its design description and its sign-off configuration. The engine builds in build/ and
# any other design in a folder of its own below it. The layout scripts take the design and the folder from the
# environment.
DESIGN ?= rma_engine
ifeq ($(DESIGN),rma_engine)
DESCRIPTION := design.json
BUILD := build
else
DESCRIPTION := designs/$(DESIGN).json
BUILD := build/$(DESIGN)
endif
ifeq ($(wildcard flow/designs/$(DESIGN).tcl),)
$(error no layout settings flow/designs/$(DESIGN).tcl for DESIGN=$(DESIGN))
endif
DESCRIBED_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESCRIPTION))
ifneq ($(DESCRIBED_TOP),$(DESIGN))
$(error $(DESCRIPTION) describes top '$(DESCRIBED_TOP)', not $(DESIGN))
endif
export FLOW_DESIGN := $(DESIGN)
export FLOW_BUILD := $(BUILD)
export FLOW_DESCRIPTION := $(DESCRIPTION)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
PIN_MAP := $(shell sed -n 's/^set pin_map //p' flow/designs/$(DESIGN).tcl | grep -v '^""$$')
HIERARCHY := $(shell sed -n 's/^set hierarchy "\?\([^"]*\)"\?$$/\1/p' flow/designs/$(DESIGN).tcl)

FLOW := $(BUILD)/flow
KEYS := $(BUILD)/keys
LOGS := $(BUILD)/logs
NETLIST := $(BUILD)/synth/$(DESIGN).v

include tools/flow.mk
include flow/scan.mk
include flow/checks.mk
include flow/equivalence.mk
include flow/views.mk
include flow/load_gates.mk
include flow/eco_patch.mk
include flow/metal.mk

MACROS := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
OPENROAD := openroad -exit -no_splash
FLOW_HOME ?= /opt/orfs/flow

.PHONY: all synth floorplan grid place cts groute route eco gds signoff power-sources ir placed-def picture ci ci-flow ci-floorplan clean-flow \
    correlate crossing crossing-case bench-depth32 hold-cells macro-paths path-classes power-breakdown bump-currents bump-currents-case spare-spread layout-picture FORCE

all: place

synth: $(NETLIST)
floorplan: $(FLOW)/1_floorplan.odb
grid: $(FLOW)/3_grid.odb
place: $(FLOW)/6_dplace.odb
cts: $(FLOW)/7_cts.odb
groute: $(FLOW)/8_groute.odb
route: $(FLOW)/9_droute.odb
eco: $(FLOW)/10_eco.odb
gds: $(FLOW)/final.gds
ir: $(FLOW)/ir/summary.txt

# Stage inputs
SOURCES := $(BUILD)/sources.f
RTL := $(DESCRIPTION) $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESCRIPTION))
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/designs/$(DESIGN).tcl flow/open.tcl flow/checks.tcl $(CONSTRAINTS) tools/flow.mk

INPUTS_lib := flow/macro_liberty.py
INPUTS_synth := $(KEYS)/lib.key tools/synth.tcl flow/settings.tcl flow/designs/$(DESIGN).tcl $(RTL) $(CONSTRAINTS) tools/flow.mk
INPUTS_1_floorplan := $(KEYS)/synth.key flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(PIN_MAP) $(FLOW_COMMON)
INPUTS_2_scan := $(KEYS)/1_floorplan.key flow/scan_swap.tcl $(FLOW_COMMON)
INPUTS_3_grid := $(KEYS)/2_scan.key flow/grid.tcl flow/bumps.py $(FLOW_COMMON)
INPUTS_3_spares := $(KEYS)/3_grid.key flow/spares.tcl flow/spare_group.txt $(FLOW_COMMON)
INPUTS_4_gplace := $(KEYS)/3_spares.key flow/place.tcl $(FLOW_COMMON)
INPUTS_5_repair := $(KEYS)/4_stitch.key flow/repair.tcl $(FLOW_COMMON)
INPUTS_6_dplace := $(KEYS)/5_repair.key flow/detail.tcl $(FLOW_COMMON)
INPUTS_ir := $(KEYS)/6_dplace.key flow/ir.tcl $(FLOW_COMMON)
INPUTS_7_cts := $(KEYS)/6_dplace.key flow/cts.tcl flow/scan_restitch.tcl flow/scan_common.tcl $(FLOW_COMMON)
INPUTS_8_groute := $(KEYS)/7_cts.key flow/groute.tcl $(FLOW_COMMON)
INPUTS_9_droute := $(KEYS)/8_groute.key flow/route.tcl $(FLOW_COMMON)
INPUTS_10_eco := $(KEYS)/9_droute.key flow/eco.tcl flow/eco_hold.tcl flow/eco_report.tcl tools/eco_repair.tcl $(FLOW_COMMON)
INPUTS_11_metal := $(FLOW)/patch.tcl $(BASE_FLOW)/final.def flow/metal_eco.tcl $(FLOW_COMMON)

# Content keys
# Each key holds the hashes of its stage's inputs, the previous key among them, and changes only with them.
$(KEYS)/synth.key: $(KEYS)/lib.key
$(KEYS)/1_floorplan.key: $(KEYS)/synth.key
$(KEYS)/2_scan.key: $(KEYS)/1_floorplan.key
$(KEYS)/3_grid.key: $(KEYS)/2_scan.key
$(KEYS)/3_spares.key: $(KEYS)/3_grid.key
$(KEYS)/4_gplace.key: $(KEYS)/3_spares.key
$(KEYS)/5_repair.key: $(KEYS)/4_stitch.key
$(KEYS)/6_dplace.key: $(KEYS)/5_repair.key
$(KEYS)/ir.key: $(KEYS)/6_dplace.key
$(KEYS)/7_cts.key: $(KEYS)/6_dplace.key
$(KEYS)/8_groute.key: $(KEYS)/7_cts.key
$(KEYS)/9_droute.key: $(KEYS)/8_groute.key
$(KEYS)/10_eco.key: $(KEYS)/9_droute.key
$(KEYS)/11_metal.key: $(FLOW)/patch.tcl $(BASE_FLOW)/final.def
$(KEYS)/%.key: FORCE
	@flow/stage_key.sh $@ $(INPUTS_$*)

# Macro views without placeholder power
$(BUILD)/lib/.done: $(KEYS)/lib.key
	python3 flow/macro_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM $(BUILD)/lib $(MACROS)
	touch $@

# Synthesis
# The source list is written from the design description, in its order.
$(NETLIST): $(KEYS)/synth.key | $(BUILD)/lib/.done
	@mkdir -p $(LOGS)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(DESCRIPTION) > $(SOURCES)
	$(SYNTHESIZE) $(BUILD)/synth 2>&1 | tee $(LOGS)/synth.log

# Layout stages
$(FLOW)/1_floorplan.odb: $(KEYS)/1_floorplan.key | $(NETLIST)
	@mkdir -p $(FLOW) $(LOGS)
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOGS)/1_floorplan.log

$(FLOW)/2_scan.odb: $(KEYS)/2_scan.key | $(FLOW)/1_floorplan.odb
	$(LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/2_scan.log

# The bump map follows the die of the floorplan, and the grid and the IR analysis both read it.
$(FLOW)/3_grid.odb: $(KEYS)/3_grid.key | $(FLOW)/2_scan.odb
	python3 flow/bumps.py $(FLOW)/1_floorplan.def $(FLOW)/bumps.csv
	$(LAYOUT) flow/grid.tcl 2>&1 | tee $(LOGS)/3_grid.log

# Spare cells on a grid over the core, before global placement
$(FLOW)/3_spares.odb: $(KEYS)/3_spares.key | $(FLOW)/3_grid.odb
	$(LAYOUT) flow/spares.tcl 2>&1 | tee $(LOGS)/3_spares.log

$(FLOW)/4_gplace.odb: $(KEYS)/4_gplace.key | $(FLOW)/3_spares.odb
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(LOGS)/4_gplace.log

$(FLOW)/5_repair.odb: $(KEYS)/5_repair.key | $(FLOW)/4_stitch.odb
	$(LAYOUT) flow/repair.tcl 2>&1 | tee $(LOGS)/5_repair.log

$(FLOW)/6_dplace.odb: $(KEYS)/6_dplace.key | $(FLOW)/5_repair.odb
	$(LAYOUT) flow/detail.tcl 2>&1 | tee $(LOGS)/6_dplace.log

$(FLOW)/7_cts.odb: $(KEYS)/7_cts.key | $(FLOW)/6_dplace.odb
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(LOGS)/7_cts.log

$(FLOW)/8_groute.odb: $(KEYS)/8_groute.key | $(FLOW)/7_cts.odb
	$(LAYOUT) flow/groute.tcl 2>&1 | tee $(LOGS)/8_groute.log

$(FLOW)/9_droute.odb: $(KEYS)/9_droute.key | $(FLOW)/8_groute.odb
	$(LAYOUT) flow/route.tcl 2>&1 | tee $(LOGS)/9_droute.log

# The ECO stage repairs hold at the fast corner alone, then setup, hold and limits at both corners, and writes
# the final DEF and netlist beside its database.
$(FLOW)/10_eco.odb: $(KEYS)/10_eco.key | $(FLOW)/9_droute.odb
	$(LAYOUT) flow/eco_hold.tcl 2>&1 | tee $(LOGS)/10_hold.log
	$(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/10_eco.log
	$(LAYOUT) flow/eco_report.tcl 2>&1 | tee $(LOGS)/10_report.log

# GDS of the final layout
# The register file and RAM macros of the kit have no layout, so they stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_[LR]_1x_*.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

# Metal-only change on a released base (flow/metal.mk), release 1.4 on release 1.3
# Only the change's spares, its rewired pins and their nets change; the stage writes the final layout.
$(FLOW)/11_metal.odb: $(KEYS)/11_metal.key | $(FLOW)/patch.tcl $(BASE_FLOW)/final.odb
	@mkdir -p $(LOGS)
	cp $(BASE_FLOW)/bumps.csv $(BASE_FLOW)/3_grid.def $(FLOW)/
	METAL_BASE=$(BASE_FLOW)/final.odb METAL_BASE_SPEF=$(BASE_FLOW)/parasitics/final.spef METAL_PATCH=$(FLOW)/patch.tcl \
	    METAL_SETUP_FLOOR=$(METAL_SETUP_FLOOR) $(LAYOUT) flow/metal_eco.tcl 2>&1 | tee $(LOGS)/11_metal.log

metal: $(FLOW)/11_metal.odb

# Final layout
# The last layout stage writes final.odb, final.def, final.v and parasitics/final.spef beside its own database,
# and every later step reads those. Both blocks are now metal-only changes on their released bases, so the
# final layout is the metal stage's. FINAL_STAGE=10_eco lays out this checkout's RTL from its synthesis instead.
FINAL_STAGE ?= 11_metal
FINAL_LAYOUT := $(FLOW)/$(FINAL_STAGE).odb
$(FLOW)/final.odb $(FLOW)/final.def $(FLOW)/final.v: $(FINAL_LAYOUT)
	test -s $@

$(FLOW)/final.gds: $(FLOW)/final.def flow/stream_gds.py
	python3 flow/stream_gds.py $(FLOW)/final.def $@ --top $(DESIGN) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fake*' 2>&1 | tee $(LOGS)/gds.log

# Static IR drop at placement
$(FLOW)/ir/summary.txt: $(KEYS)/ir.key | $(FLOW)/6_dplace.odb
	$(LAYOUT) flow/ir.tcl 2>&1 | tee $(LOGS)/ir.log

# Placed DEF for the early sign-off run
PLACED ?= 6_dplace
placed-def: $(FLOW)/$(PLACED).odb
	cp $(FLOW)/$(PLACED).def $(FLOW)/placed.def

# Layout picture from a DEF
PICTURE_DEF ?= $(FLOW)/placed.def
PICTURE_PNG ?= $(BUILD)/layout.png
picture:
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# Flow timing against sign-off's on the final layout
# Sign-off's worst endpoints are timed in the flow too, and a sample of nets compares the two extractions.
SIGNOFF_RUN ?= build/signoff/$(DESIGN)
correlate: $(FLOW)/final.odb
	@mkdir -p $(FLOW)/reports
	python3 scripts/correlate.py --signoff $(SIGNOFF_RUN) --pins $(FLOW)/reports/signoff_ends.tsv
	for side in setup hold; do \
	  CORRELATE_STAGE=final CORRELATE_SIDE=$$side CORRELATE_OUT=$(FLOW)/reports/flow_$$side.tsv \
	      CORRELATE_PINS=$(FLOW)/reports/signoff_ends.tsv $(LAYOUT) flow/correlate.tcl 2>&1 | tee $(LOGS)/correlate_$$side.log; \
	done
	python3 scripts/correlate.py --signoff $(SIGNOFF_RUN) --flow $(FLOW)/reports/flow_setup.tsv \
	    $(FLOW)/reports/flow_hold.tsv --flow-spef $(FLOW)/parasitics/final.spef --report $(FLOW)/reports/correlation.rpt

# Tolerance of ctrl_clk against clk at the pins, from the crossing paths in the flow less the flow's excess
# over sign-off that make correlate measured on the same layout
crossing: $(FLOW)/final.odb
	@mkdir -p $(FLOW)/reports
	test -s $(FLOW)/reports/correlation.rpt || { echo "crossing: run make correlate on this layout first"; exit 1; }
	for side in setup hold; do \
	  CROSSING_SIDE=$$side CROSSING_OUT=$(FLOW)/reports/crossing_$$side.tsv $(LAYOUT) flow/crossing.tcl 2>&1 | \
	      tee $(LOGS)/crossing_$$side.log; \
	done
	python3 scripts/crossing.py $(FLOW)/reports/crossing_setup.tsv $(FLOW)/reports/crossing_hold.tsv \
	    --correlation $(FLOW)/reports/correlation.rpt --report $(FLOW)/reports/crossing.rpt

# Small case that must give its tolerance, then bad inputs that must each be refused
CROSSING_CASES = tests/cases/crossing
crossing-case:
	@mkdir -p $(BUILD)/crossing_case
	python3 scripts/crossing.py $(CROSSING_CASES)/setup.tsv $(CROSSING_CASES)/hold.tsv \
	    --correlation $(CROSSING_CASES)/correlation.rpt --report $(BUILD)/crossing_case/crossing.rpt
	grep -q "at most 17.0 ps after clk and 27.3 ps before it" $(BUILD)/crossing_case/crossing.rpt
	! python3 scripts/crossing.py $(CROSSING_CASES)/setup.tsv $(CROSSING_CASES)/hold_one_way.tsv \
	    --correlation $(CROSSING_CASES)/correlation.rpt --report $(BUILD)/crossing_case/bad.rpt
	! python3 scripts/crossing.py $(CROSSING_CASES)/setup_unparsed.tsv $(CROSSING_CASES)/hold.tsv \
	    --correlation $(CROSSING_CASES)/correlation.rpt --report $(BUILD)/crossing_case/bad.rpt
	! python3 scripts/crossing.py $(CROSSING_CASES)/setup.tsv $(CROSSING_CASES)/hold.tsv \
	    --correlation $(CROSSING_CASES)/correlation_no_summary.rpt --report $(BUILD)/crossing_case/bad.rpt
	@test ! -e $(BUILD)/crossing_case/bad.rpt || { echo "crossing-case: a bad input wrote a report"; exit 1; }
	@echo "crossing-case: the small case gave its tolerance, and every bad input was refused"

# Power by class, unit and register group, from a sign-off run on the final layout and a register dump of the RTL
# over the run's workload window
POWER := $(BUILD)/power
CORE_PERIOD_NS = $(shell python3 -B -c 'import sys; sys.path[0] = "scripts"; from own_check import core_period_ns; print(f"{core_period_ns():g}")')
power-breakdown: $(FLOW)/final.odb
	@mkdir -p $(POWER)
	POWER_ODB=$(FLOW)/final.odb POWER_NETLIST=$(POWER)/connections.tsv $(LAYOUT) scripts/power_netlist.tcl
	printf '%s\n' $$(cat rtl/files.f sim/files.f tb/files.f) tests/power/register_dump.sv >$(POWER)/dump.f
	read start end < <(python3 scripts/power_breakdown.py --run $(SIGNOFF_RUN) --window); \
	$(SIMULATE_RTL) $(POWER)/dump.f rma_tb,register_dump 1 +test=workload +period_ns=$(CORE_PERIOD_NS) \
	    +dump_from_ns=$$start +dump_to_ns=$$end +dump_file=$(POWER)/registers.vcd +vcd_arrays
	python3 scripts/power_breakdown.py --run $(SIGNOFF_RUN) --connections $(POWER)/connections.tsv \
	    --changes $(POWER)/registers.vcd -o $(POWER)/breakdown.txt
	cat $(POWER)/breakdown.txt

# Current of each bump from the last sign-off run's IR reports, and the same on a bump map that misses the sources
bump-currents:
	python3 scripts/bump_currents.py --run $(SIGNOFF_RUN) --bumps $(FLOW)/bumps.csv --out $(FLOW)/reports/bump_currents.txt

bump-currents-case:
	@mkdir -p $(BUILD)/cases
	python3 scripts/bump_currents.py --run tests/cases/bump_currents/run --bumps tests/cases/bump_currents/bumps.csv \
	    --out $(BUILD)/cases/bump_currents.txt
	diff tests/cases/bump_currents/expected.txt $(BUILD)/cases/bump_currents.txt
	! python3 scripts/bump_currents.py --run tests/cases/bump_currents/run --bumps tests/cases/bump_currents/shifted_bumps.csv

# Picture of the final layout by unit, with the spares marked, and those that a metal change used in red
# PICTURE_STAGE names an earlier stage, such as 8_groute, whose congestion report then marks the overflow.
PICTURE_STAGE ?= final
PICTURE_OPTIONS = $(if $(filter 8_groute,$(PICTURE_STAGE)),--congestion $(FLOW)/reports/congestion_repair.rpt) \
    $(if $(HIERARCHY),--prefix $(HIERARCHY)) \
    $(if $(wildcard $(FLOW)/reports/metal_spares.tsv),--used $(FLOW)/reports/metal_spares.tsv)
layout-picture: $(FLOW)/$(PICTURE_STAGE).odb
	python3 scripts/layout_picture.py $(FLOW)/$(PICTURE_STAGE).def \
	    $(FLOW)/reports/layout$(if $(filter-out final,$(PICTURE_STAGE)),_$(PICTURE_STAGE)).png \
	    --lef $(GDS_LEFS) --spares $(strip $(PICTURE_OPTIONS))

# Hold cells of the final layout, with the start and end of their chains
hold-cells: $(FLOW)/final.def
	@mkdir -p $(FLOW)/reports
	python3 scripts/hold_cells.py $(FLOW)/final.def --out $(FLOW)/reports/hold_cells.txt

# Spare groups of the final layout: count by type, area and reach
spare-spread: $(FLOW)/final.def
	python3 scripts/spare_spread.py $(FLOW)/final.def $(addprefix --lef ,$(GDS_LEFS)) \
	    --out $(FLOW)/reports/spare_spread.txt$(if $(HIERARCHY), --prefix $(HIERARCHY))

# Worst path of each class on the final layout at SS
path-classes: $(FLOW)/final.odb
	$(LAYOUT) scripts/path_classes.tcl 2>&1 | tee $(LOGS)/path_classes.log

# Slack and hold cells of each SRAM's paths on the final layout
macro-paths: $(FLOW)/final.odb
	$(LAYOUT) scripts/macro_paths.tcl 2>&1 | tee $(LOGS)/macro_paths.log

# Power sources of sign-off, from the bump map and the grid
power-sources: $(FLOW)/3_grid.odb
	python3 scripts/power_sources.py $(FLOW)/bumps.csv $(FLOW)/3_grid.def signoff/$(DESIGN).sources.toml

# Whole sign-off on the final layout, then the own checks and the scan shift simulation
# Every part runs, so that one run lists every failure, and the target fails if any part did. SIGNOFF_FLAGS
# passes options such as --record to the sign-off run.
SIGNOFF_FLAGS ?=
signoff: $(FLOW)/final.gds
	python3 scripts/power_sources.py $(FLOW)/bumps.csv $(FLOW)/3_grid.def $(BUILD)/power_sources.toml
	@echo "signoff: the committed power sources must match this grid"
	cmp $(BUILD)/power_sources.toml signoff/$(DESIGN).sources.toml
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/signoff.log || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory scan-sim SCAN_STAGE=final || failed="$$failed scan-sim"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

# Engine testbench at a request queue depth of 32
# The description's copy only adds the bench define that builds the engine with that depth.
bench-depth32:
	@mkdir -p build/tb_depth32
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    d["bench"].setdefault("defines", {})["RMA_REQ_QUEUE_DEPTH"] = 32; \
	    json.dump(d, open(sys.argv[1], "w"), indent=2)' build/tb_depth32/design.json
	BENCH_BUILD=build/tb_depth32 tb/run.sh --design build/tb_depth32/design.json

# Continuous integration
ci:
	bash scripts/ci.sh

# The flow runs on to a legal placement, which the floorplan check and the early sign-off run then read.
ci-flow: placed-def

ci-floorplan:
	CHECK_DEF=$(FLOW)/placed.def $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DEF=$(FLOW)/placed.def CHECK_FAULTS=1 $(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW) $(KEYS)
FORCE:
