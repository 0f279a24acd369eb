# Equivalence of the layout with the RTL

# The Makefile reads this file ahead of its own paths and first target, so the paths here are written out and
# the default goal is handed back.
.DEFAULT_GOAL := all

.PHONY: ci-equivalence ci-equivalence-fault

# Layout under check
EQUIVALENCE_DEF ?= build/flow/placed.def

# Netlists from the layout, then the check
ci-equivalence:
	@test -s $(EQUIVALENCE_DEF) || { echo "equivalence: missing $(EQUIVALENCE_DEF)" >&2; exit 1; }
	@mkdir -p build/equivalence
	EQUIVALENCE_DEF=$(EQUIVALENCE_DEF) EQUIVALENCE_OUT=build/equivalence $(OPENROAD) flow/equivalence.tcl \
	    2>&1 | tee build/equivalence/netlist.log
	$(CHECK_EQUIVALENCE) build/equivalence/compared.v build/equivalence/check

# The same with one AND gate of the layout turned into an OR, which must be found
# The difference took 202 s to find against the 240 s that CI allows, so this case gets twice that budget.
ci-equivalence-fault:
	@test -s $(EQUIVALENCE_DEF) || { echo "equivalence: missing $(EQUIVALENCE_DEF)" >&2; exit 1; }
	@mkdir -p build/equivalence/fault
	EQUIVALENCE_DEF=$(EQUIVALENCE_DEF) EQUIVALENCE_OUT=build/equivalence/fault EQUIVALENCE_FAULT=1 \
	    $(OPENROAD) flow/equivalence.tcl 2>&1 | tee build/equivalence/fault/netlist.log
	EQUIVALENCE_WALL_S=480 $(CHECK_EQUIVALENCE) --expect-difference build/equivalence/fault/compared.v build/equivalence/fault/check
