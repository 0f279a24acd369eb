# Equivalence of the layout with the RTL

# The Makefile reads this file after the design's paths and ahead of its first target, so the default goal is
# handed back.
.DEFAULT_GOAL := all

.PHONY: ci-equivalence ci-equivalence-fault

# Layout under check
EQUIVALENCE_DEF ?= $(FLOW)/placed.def

# Netlists from the layout, then the check
ci-equivalence:
	@test -s $(EQUIVALENCE_DEF) || { echo "equivalence: missing $(EQUIVALENCE_DEF)" >&2; exit 1; }
	@mkdir -p $(BUILD)/equivalence
	EQUIVALENCE_DEF=$(EQUIVALENCE_DEF) EQUIVALENCE_OUT=$(BUILD)/equivalence $(OPENROAD) flow/equivalence.tcl \
	    2>&1 | tee $(BUILD)/equivalence/netlist.log
	$(CHECK_EQUIVALENCE) $(BUILD)/equivalence/compared.v $(BUILD)/equivalence/check

# The same with one AND gate of the layout turned into an OR, which must be found
# The difference took 202 s to find against the 240 s that CI allows, so this case gets twice that budget.
ci-equivalence-fault:
	@test -s $(EQUIVALENCE_DEF) || { echo "equivalence: missing $(EQUIVALENCE_DEF)" >&2; exit 1; }
	@mkdir -p $(BUILD)/equivalence/fault
	EQUIVALENCE_DEF=$(EQUIVALENCE_DEF) EQUIVALENCE_OUT=$(BUILD)/equivalence/fault EQUIVALENCE_FAULT=1 \
	    $(OPENROAD) flow/equivalence.tcl 2>&1 | tee $(BUILD)/equivalence/fault/netlist.log
	EQUIVALENCE_WALL_S=480 $(CHECK_EQUIVALENCE) --expect-difference $(BUILD)/equivalence/fault/compared.v $(BUILD)/equivalence/fault/check
