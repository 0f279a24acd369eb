# Metal-only change on a released base

# The Makefile reads this file after the design's paths.
.DEFAULT_GOAL := all

.PHONY: base metal patch

# Released bases
# Release 2.1 is built on the release 2.0 layout, which is built again from the commit that its sign-off ran on,
# in a tree of its own, so that the change starts from the same database whatever RTL this checkout holds. The
# flow is deterministic at a fixed thread count, so the base's final DEF equals the one that release 2.0 signed
# off (run 25). Release 3.1 is built on the derivative's release 3.0 layout, from the commit of its record run.
# Release 1.4 was built on the release 1.3 base, commit 08b645f689762a6c1471ae3aedcd39efbff13eac.
BASE_COMMIT_rma_engine := 791d11d01ce71ba52fbf221d72939bb0b7badd54
BASE_COMMIT_rma_engine_far := 7b59c9faf3029e5b62e8342e3c43d19718fc6094
BASE_COMMIT ?= $(BASE_COMMIT_$(DESIGN))

BASE_TREE := $(BUILD)/base/tree
BASE_FLOW := $(BASE_TREE)/$(BUILD)/flow

# Setup floor of the metal stage in the flow, in ps
# Release 2.0's floor is 18 ps at sign-off, and on the release 1.4 layout at 909 ps the flow read up to 5.2 ps
# more than sign-off on a port input into a clock gate (run 22). Release 1.3's was 44 ps.
# The derivative's floor is 20 ps at sign-off, with the same 5 ps.
METAL_SETUP_FLOOR_rma_engine := 24
METAL_SETUP_FLOOR_rma_engine_far := 25
METAL_SETUP_FLOOR := $(METAL_SETUP_FLOOR_$(DESIGN))

$(BUILD)/base/commit: FORCE
	@test -n "$(BASE_COMMIT)" || { echo "metal: $(DESIGN) has no released base, so give BASE_COMMIT"; exit 1; }
	@mkdir -p $(BUILD)/base
	@echo $(BASE_COMMIT) | cmp -s - $@ || echo $(BASE_COMMIT) > $@

$(BUILD)/base/tree.done: $(BUILD)/base/commit
	rm -rf $(BASE_TREE)
	mkdir -p $(BASE_TREE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE)
	touch $@

$(BASE_FLOW)/final.odb $(BASE_FLOW)/final.def $(BASE_FLOW)/final.v: $(BUILD)/base/tree.done
	$(MAKE) -C $(BASE_TREE) gds $(if $(filter-out rma_engine,$(DESIGN)),DESIGN=$(DESIGN))

base: $(BASE_FLOW)/final.odb

# Patch from the new synthesis against the base's netlist (flow/eco_patch.mk)
$(FLOW)/patch.json: $(NETLIST) $(BASE_FLOW)/final.v scripts/eco_patch.py flow/spare_group.txt | $(BUILD)/lib/.done
	@mkdir -p $(FLOW)/reports $(LOGS)
	$(ECO_PATCH) --old $(BASE_FLOW)/final.v --new $(NETLIST) --out $@ \
	    --report $(FLOW)/reports/patch.rpt --work $(FLOW)/patch_synth 2>&1 | tee $(LOGS)/patch.log

$(FLOW)/patch.tcl: $(FLOW)/patch.json scripts/patch_tcl.py
	python3 scripts/patch_tcl.py $< $@

patch: $(FLOW)/patch.tcl
