# Functional ECO patch on spare cells

# The Makefile reads this file after the design's paths and ahead of its first target, so the default goal is
# handed back.
.DEFAULT_GOAL := all

.PHONY: eco-patch eco-patch-check

# Patch from the layout netlist of the base release to the synthesized netlist of the new RTL
ECO_OLD ?= $(FLOW)/final.v
ECO_NEW ?= $(NETLIST)
ECO_WORK ?= $(BUILD)/eco
ECO_PATCH = PATCH_SYNTH="$(PATCH_SYNTH)" python3 -B scripts/eco_patch.py --group flow/spare_group.txt

eco-patch: $(BUILD)/lib/.done $(ECO_NEW)
	@mkdir -p $(ECO_WORK)
	$(ECO_PATCH) --old $(ECO_OLD) --new $(ECO_NEW) --out $(ECO_WORK)/patch.json --report $(ECO_WORK)/patch.rpt \
	    --work $(ECO_WORK)/synth 2>&1 | tee $(ECO_WORK)/eco_patch.log

# Small case that must give a patch, the same netlist on both sides, which must give an empty patch, then bad
# inputs that must each be refused with their own error
ECO_CASES = tests/cases/eco_patch
ECO_CASE_WORK = $(BUILD)/eco_case

eco-patch-check: $(BUILD)/lib/.done
	@mkdir -p $(ECO_CASE_WORK)
	$(ECO_PATCH) --old $(ECO_CASES)/old.v --new $(ECO_CASES)/new.v --out $(ECO_CASE_WORK)/patch.json \
	    --report $(ECO_CASE_WORK)/patch.rpt --work $(ECO_CASE_WORK)/synth --draws 1
	python3 -B -c 'import json, sys; patch = json.load(open(sys.argv[1])); \
	    assert patch["check"] == "pass" and len(patch["flops"]) == 1 and patch["cells"] == \
	    {"INVx1_ASAP7_75t_R": 1, "SDFHx1_ASAP7_75t_R": 1, "XOR2x1_ASAP7_75t_R": 1}, patch["cells"]' \
	    $(ECO_CASE_WORK)/patch.json
	$(ECO_PATCH) --old $(ECO_CASES)/old.v --new $(ECO_CASES)/old.v --out $(ECO_CASE_WORK)/empty.json \
	    --report $(ECO_CASE_WORK)/empty.rpt --work $(ECO_CASE_WORK)/synth_empty --draws 1
	python3 -B -c 'import json, sys; patch = json.load(open(sys.argv[1])); \
	    assert patch["check"] == "pass" and not patch["flops"] and not patch["gates"] and not patch["rewires"] \
	    and not patch["revision"] and patch["cells"] == {}, patch' $(ECO_CASE_WORK)/empty.json
	$(ECO_PATCH) --old $(ECO_CASES)/old_unparsed.v --new $(ECO_CASES)/new.v --out $(ECO_CASE_WORK)/bad.json \
	    --expect-error "unparsed netlist text '&'"
	$(ECO_PATCH) --old $(ECO_CASES)/old.v --new $(ECO_CASES)/new_unknown_cell.v --out $(ECO_CASE_WORK)/bad.json \
	    --expect-error "cell XOR2x7_ASAP7_75t_R of _11_ has no Liberty model"
	$(ECO_PATCH) --old $(ECO_CASES)/old.v --new $(ECO_CASES)/new_port.v --out $(ECO_CASE_WORK)/bad.json \
	    --expect-error "new netlist net c (port:c) has no equal in the layout"
	$(ECO_PATCH) --old $(ECO_CASES)/old.v --new $(ECO_CASES)/new_two_registers.v --out $(ECO_CASE_WORK)/bad.json \
	    --work $(ECO_CASE_WORK)/synth_bad --draws 1 --expect-error "patch needs 2 SDFHx1_ASAP7_75t_R, the layout has 1 spare"
	$(ECO_PATCH) --old $(ECO_CASES)/old.v --new $(ECO_CASES)/new.v --out $(ECO_CASE_WORK)/bad.json \
	    --liberty $(ECO_CASES)/bad_function.lib --expect-error "unparsed Liberty function '!A # A'"
	@test ! -e $(ECO_CASE_WORK)/bad.json || { echo "eco-patch-check: a bad input wrote a patch"; exit 1; }
	@echo "eco-patch-check: the small case gave its patch, the unchanged case none, and every bad input was refused"
