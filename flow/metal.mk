# Metal-only change on a released base

# The Makefile reads this file ahead of its own paths and first target, so the paths here are written out.
.DEFAULT_GOAL := all

.PHONY: base metal patch

# Release 2.0 base
# The release 2.0 layout is built again from the commit that its sign-off ran on, in a tree of its own, so
# that the change starts from the same database whatever RTL this checkout holds. The flow is deterministic
# at a fixed thread count, so the base's final DEF equals the one that release 2.0 signed off (run 25).
# Release 1.4 was built on the release 1.3 base, commit 08b645f689762a6c1471ae3aedcd39efbff13eac.
BASE_COMMIT := 791d11d01ce71ba52fbf221d72939bb0b7badd54

BASE_TREE := build/base/tree
BASE_FLOW := $(BASE_TREE)/build/flow

# Setup floor of the metal stage in the flow, in ps
# Release 2.0's floor is 18 ps at sign-off, and on the release 1.4 layout at 909 ps the flow read up to 5.2 ps
# more than sign-off on a port input into a clock gate (run 22). Release 1.3's was 44 ps.
METAL_SETUP_FLOOR := 24

build/base/commit: FORCE
	@mkdir -p build/base
	@echo $(BASE_COMMIT) | cmp -s - $@ || echo $(BASE_COMMIT) > $@

build/base/tree.done: build/base/commit
	rm -rf $(BASE_TREE)
	mkdir -p $(BASE_TREE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE)
	touch $@

$(BASE_FLOW)/final.odb $(BASE_FLOW)/final.def $(BASE_FLOW)/final.v: build/base/tree.done
	$(MAKE) -C $(BASE_TREE) gds

base: $(BASE_FLOW)/final.odb

# Patch from the new synthesis against the base's netlist (flow/eco_patch.mk)
build/flow/patch.json: build/synth/rma_engine.v $(BASE_FLOW)/final.v scripts/eco_patch.py flow/spare_group.txt \
    | build/lib/.done
	@mkdir -p build/flow/reports build/logs
	$(ECO_PATCH) --old $(BASE_FLOW)/final.v --new build/synth/rma_engine.v --out $@ \
	    --report build/flow/reports/patch.rpt --work build/flow/patch_synth 2>&1 | tee build/logs/patch.log

build/flow/patch.tcl: build/flow/patch.json scripts/patch_tcl.py
	python3 scripts/patch_tcl.py $< $@

patch: build/flow/patch.tcl
