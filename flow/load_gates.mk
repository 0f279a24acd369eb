# Load clock gates

# The Makefile reads this file after the design's paths and ahead of its first target, so the default goal is
# handed back.
.DEFAULT_GOAL := all

.PHONY: load-gates load-gates-rtl load-gates-case

# Bad inputs: an output register clocked in every free cycle, and a test enable tied low
LOAD_GATES_CASES := output_free_cycle build_scan_low

# The derivative's beat counter gates, held closed through a core reset
ifeq ($(DESIGN),rma_engine_far)
LOAD_GATES_CASES += beat_group_reset
endif

load-gates: load-gates-rtl load-gates-case

load-gates-rtl:
	python3 -B scripts/load_gates.py --simulator "$(SIMULATE_RTL)"

load-gates-case:
	for case in $(LOAD_GATES_CASES); do \
	  python3 -B scripts/load_gates.py --simulator "$(SIMULATE_RTL)" --fault tests/cases/load_gates/$$case.patch \
	      --work $(BUILD)/checks/load_gates_$$case --expect-fail; \
	done
