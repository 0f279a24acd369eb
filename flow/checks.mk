# Own checks

# The Makefile reads this file after the design's paths.
.DEFAULT_GOAL := all

.PHONY: own-checks check-reset check-reset-case check-slvt check-slvt-case check-idle check-idle-case \
    check-ir check-ir-case check-layout check-layout-case

# Layout under check
# Until the layout is routed, CHECK_STAGE names a saved stage, such as 6_dplace.
CHECK_STAGE ?= final
CHECK_DEF ?= $(FLOW)/$(CHECK_STAGE).def
CHECK_BUMPS ?= $(FLOW)/bumps.csv

# Final netlist and parasitics
# Before the final layout, the netlist is written from the DEF and the wires are estimated from placement.
CHECK_NETLIST ?= $(if $(filter final,$(CHECK_STAGE)),$(FLOW)/final.v)
CHECK_SPEF ?= $(if $(filter final,$(CHECK_STAGE)),$(FLOW)/parasitics/final.spef)

# Limits
SLVT_LIMIT_PCT := 35
IDLE_LIMIT_PCT := 15
IR_LIMIT_PCT := 3
IR_SCALE := 1.25

# Every check and bad input
OWN_CHECKS := check-reset-case check-reset check-slvt-case check-slvt check-idle-case check-idle \
    check-ir-case check-ir check-layout-case check-layout

own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	count=$$(echo $$failed | wc -w); \
	echo "own checks: $$(( $(words $(OWN_CHECKS)) - count )) passed, $$count failed$${failed:+ ($$failed )}"; \
	test -z "$$failed"

# Reset check
check-reset:
	python3 -B scripts/reset_x.py --simulator "$(SIMULATE_RTL)"

check-reset-case:
	python3 -B scripts/reset_x.py --simulator "$(SIMULATE_RTL)" --fault tests/cases/reset_x/bvalid_reset.patch \
	    --expect-fail

# SLVT share
check-slvt:
	python3 -B scripts/slvt_share.py $(CHECK_DEF) --macros $(DESIGN_MACROS) --limit $(SLVT_LIMIT_PCT)

check-slvt-case:
	python3 -B scripts/slvt_share.py tests/cases/slvt_share/slvt_heavy.def --limit $(SLVT_LIMIT_PCT) --expect-fail

# Idle power
IDLE_OPTIONS = --def $(CHECK_DEF) $(if $(CHECK_NETLIST),--netlist $(CHECK_NETLIST)) \
    $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --layout-tool "$(LAYOUT)" --simulator "$(SIMULATE_NETLIST)" \
    --activity "$(SIMULATE_ACTIVITY)" --limit $(IDLE_LIMIT_PCT)

check-idle:
	python3 -B scripts/idle_power.py $(IDLE_OPTIONS)

check-idle-case:
	python3 -B scripts/idle_power.py $(IDLE_OPTIONS) --tie tests/cases/idle_power/gates_open.tie \
	    --work $(BUILD)/checks/idle_case --expect-fail

# IR drop at 1.25 times peak
# The workload's activity is used when check-idle has kept it for this layout. The report is a hand-off view.
IR_REPORT ?= $(BUILD)/checks/ir/$(DESIGN).ir.rpt
IR_ACTIVITY ?= $(shell cmp -s $(BUILD)/checks/idle/layout.def $(CHECK_DEF) && ls $(BUILD)/checks/idle/peak.saif 2>/dev/null)
IR_OPTIONS = --def $(CHECK_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --limits signoff/$(DESIGN).limits.toml \
    --scale $(IR_SCALE) --limit $(IR_LIMIT_PCT) --layout-tool "$(LAYOUT)"

check-ir:
	python3 -B scripts/ir_peak.py $(IR_OPTIONS) --bumps $(CHECK_BUMPS) $(if $(IR_ACTIVITY),--activity $(IR_ACTIVITY)) \
	    --report $(IR_REPORT)

check-ir-case:
	python3 -B scripts/ir_peak.py $(IR_OPTIONS) --bumps tests/cases/ir_peak/no_vss_bumps.csv --work $(BUILD)/checks/ir_case \
	    --report $(BUILD)/checks/ir_case/$(DESIGN).ir.rpt --expect-fail

# Floorplan, spare and scan check on the final layout
# After a metal change the spares that it used are listed, and only their place is checked.
SPARES_USED := $(wildcard $(FLOW)/reports/metal_spares.tsv)
check-layout:
	CHECK_DEF=$(CHECK_DEF) $(if $(SPARES_USED),CHECK_SPARES_USED=$(SPARES_USED)) \
	    openroad -exit -no_splash scripts/check_floorplan.tcl

check-layout-case:
	CHECK_DEF=$(CHECK_DEF) CHECK_FAULTS=1 openroad -exit -no_splash scripts/check_floorplan.tcl
