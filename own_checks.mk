# OWN CHECKS
# Each check reads the final database. OWN_DB points it at another stage while the flow is
# open, for example OWN_DB=build/emap/9_1_global_route.odb.
OWN_DB ?= $(BUILD)/final/emap.odb
OWN_START_DB ?= $(BUILD)/6_1_scan_swap.odb
OWN_DEF ?= $(BUILD)/final/emap.def
OWN_POWER ?=
OWN_WORK := build/own
OWN_RUN = sh tools/layout_check.sh
OWN_FIGURES = grep -E '^(PASS|FAIL|INFO|Error)'
OWN_CHECKS := utilization-check vt-check hold-area-check clock-check memory-power-check scan-check clock-wire-check clock-slew-check

# own_input FILE: fails the check at once when its input is missing.
own_input = @test -f $(1) || { echo "FAIL  no input at $(1)"; exit 1; }

.PHONY: own-checks own-selftest $(OWN_CHECKS)

# Every check runs, and the target fails if any of them did.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# UTILIZATION
# The starting figure comes from the scan-swapped netlist with its taps, before placement
# adds any cell. The placed figure is printed beside it.
utilization-check:
	$(call own_input,$(OWN_START_DB))
	$(call own_input,$(OWN_DB))
	@mkdir -p $(OWN_WORK)
	@EMAP_IN=$(OWN_START_DB) EMAP_UTILIZATION=start $(OWN_RUN) scripts/utilization_check.tcl 2>&1 | tee $(OWN_WORK)/utilization.start.log | $(OWN_FIGURES)
	@EMAP_IN=$(OWN_DB) EMAP_UTILIZATION=placed $(OWN_RUN) scripts/utilization_check.tcl 2>&1 | tee $(OWN_WORK)/utilization.placed.log | $(OWN_FIGURES)

# VT MIX
vt-check:
	$(call own_input,$(OWN_DB))
	@mkdir -p $(OWN_WORK)
	@EMAP_IN=$(OWN_DB) $(OWN_RUN) scripts/vt_check.tcl 2>&1 | tee $(OWN_WORK)/vt.log | $(OWN_FIGURES)

# HOLD BUFFERS
hold-area-check:
	$(call own_input,$(OWN_DB))
	@mkdir -p $(OWN_WORK)
	@EMAP_IN=$(OWN_DB) $(OWN_RUN) scripts/hold_area_check.tcl 2>&1 | tee $(OWN_WORK)/hold_area.log | $(OWN_FIGURES)

# CLOCK TREES AND THE MEMORY BRANCH
# Each corner is timed in a session of its own, with the overlay's derates for its role.
clock-check:
	$(call own_input,$(OVERLAY))
	$(call own_input,$(OWN_DB))
	@mkdir -p $(OWN_WORK)
	@EMAP_IN=$(OWN_DB) SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow $(OWN_RUN) scripts/clock_check.tcl 2>&1 | tee $(OWN_WORK)/clock.SS.log | $(OWN_FIGURES)
	@EMAP_IN=$(OWN_DB) SIGNOFF_CORNER=FF SIGNOFF_ROLE=fast $(OWN_RUN) scripts/clock_check.tcl 2>&1 | tee $(OWN_WORK)/clock.FF.log | $(OWN_FIGURES)

# MEMORY POWER
# OWN_POWER names a sign-off power table; without it the newest one under build/ is read.
memory-power-check:
	@python3 scripts/memory_power_check.py $(OWN_POWER)

# SCAN SHIFT
scan-check:
	@SCAN_WORK=$(OWN_WORK)/scan SCAN_FLOW_REPORT=$(BUILD)/reports/scan_chains.txt sh scripts/scan_check.sh $(OWN_DB)

# CLOCK WIRES
# The DEF must be written from the same database, which names the trunk nets.
clock-wire-check:
	$(call own_input,$(OVERLAY))
	$(call own_input,$(OWN_DB))
	$(call own_input,$(OWN_DEF))
	@mkdir -p $(OWN_WORK)
	@EMAP_IN=$(OWN_DB) EMAP_DEF=$(OWN_DEF) EMAP_OUT=$(OWN_WORK)/clock_wires.txt $(OWN_RUN) flow/clock_wires.tcl 2>&1 | tee $(OWN_WORK)/clock_wires.log | $(OWN_FIGURES)

# CLOCK TRANSITION
# Sign-off judges transitions against its data limit alone, so the 60 ps limit on clock nets
# is judged here: each mode at SS, TT and FF, a session each. Every session runs, and the
# check fails if any of them did.
CLOCK_SLEW_RUNS := func:SS:slow func:TT: func:FF:fast shift:SS:slow shift:TT: shift:FF:fast
clock-slew-check:
	$(call own_input,$(OVERLAY))
	$(call own_input,$(OWN_DB))
	@mkdir -p $(OWN_WORK)
	@failed=0; \
	for run in $(CLOCK_SLEW_RUNS); do \
		IFS=: read mode corner role <<< "$$run"; \
		log=$(OWN_WORK)/clock_slew.$$mode.$$corner.log; \
		EMAP_IN=$(OWN_DB) SIGNOFF_MODE=$$mode SIGNOFF_CORNER=$$corner SIGNOFF_ROLE=$$role $(OWN_RUN) scripts/clock_slew_check.tcl > $$log 2>&1; \
		status=$$?; \
		grep -E '^(PASS|FAIL|Error)' $$log; \
		grep -qE '^(PASS|FAIL)  ' $$log || echo "FAIL  clock transition in $$mode at $$corner: no verdict (see $$log)"; \
		if [ $$status -ne 0 ] || ! grep -q '^PASS' $$log; then failed=1; fi; \
	done; \
	exit $$failed

# SELF-TEST
# Every check above runs once on a copy of its input that is broken on purpose, and must fail.
# The layout scripts that break the copies are in tests/cases/own.
own-selftest:
	@SELFTEST_DB=$(OWN_DB) SELFTEST_START_DB=$(OWN_START_DB) SELFTEST_DEF=$(OWN_DEF) SELFTEST_POWER=$(OWN_POWER) \
		SELFTEST_WORK=$(OWN_WORK)/selftest SELFTEST_CHECKS="$(OWN_CHECKS)" sh tests/own/run.sh
