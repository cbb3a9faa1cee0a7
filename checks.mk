# PROJECT CHECKS
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_LOGS := build/ci

.PHONY: model-check reset-x-check signoff-ci early equiv ci signoff signoff-full signoff-checks

model-check:
	sh scripts/model_check.sh

reset-x-check:
	sh scripts/reset_x_check.sh

# SIGN-OFF COMMAND
# signoff_run OUT, ARGUMENTS: passes on SIGNOFF PASS, PARTIAL or OPEN with exit 0. The log
# stands beside OUT because every run empties OUT first.
define signoff_run
	@mkdir -p $(dir $(1))
	signoff run $(SIGNOFF_CONFIG) $(2) --out $(1) 2>&1 | tee $(1).log; \
	status=$$?; \
	verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(1).log | tail -1); \
	echo "$(notdir $(1)): $${verdict:-no verdict}, exit $$status"; \
	case "$$verdict" in \
	"SIGNOFF PASS"* | "SIGNOFF PARTIAL"* | "SIGNOFF OPEN"*) test $$status -eq 0 ;; \
	*) false ;; \
	esac
endef

SIGNOFF_CI_ONLY := lock,design,bench,mutants,coverage

signoff-ci:
	$(call signoff_run,build/signoff-ci,--only $(SIGNOFF_CI_ONLY))

# The placed report writes the DEF, after the scan chains are stitched.
early: placed_report
	$(call signoff_run,build/signoff-early,--early $(BUILD)/7_2_detail_place.def)

# EQUIVALENCE
# The proof takes the last database before the final stage in an unbroken run of stages,
# each newer than its own signature and than the database before it, so that a database
# left from older inputs is never taken. EQUIV_INPUT names another database or netlist.
EQUIV_INPUT ?=
EQUIV_WORK ?= build/equiv/$(DESIGN)
EQUIV_HINTS ?= $(BUILD)/synth_stages
EQUIV_DATABASES := $(foreach stage,$(filter-out final:% eco_slew_last:%,$(LAYOUT_STAGES)),$(call stage_name,$(stage)):$(call stage_out,$(stage)))
EQUIV_DATABASES += eco_hold:9_7_eco_hold.odb
EQUIV_DATABASES += eco_slew_last:9_8_eco_slew_last.odb

equiv:
	@input=$(EQUIV_INPUT); \
	if [ -z "$$input" ]; then \
		for entry in $(EQUIV_DATABASES); do \
			file=$(BUILD)/$${entry#*:}; \
			if [ ! $$file -nt $(SIGNATURES)/$${entry%%:*}.sig ]; then break; fi; \
			if [ -n "$$input" ] && [ ! $$file -nt $$input ]; then break; fi; \
			input=$$file; \
		done; \
		if [ -n "$$input" ] && [ $$input != $$file ]; then echo "equiv: $$file is missing or older than its inputs"; fi; \
	fi; \
	if [ -z "$$input" ]; then echo "equiv: FAIL, no placed database in $(BUILD)"; exit 1; fi; \
	bash tools/equiv.sh $$input $(EQUIV_WORK) $(EQUIV_HINTS)

# CI
# Cheapest first, so that a broken landing fails early. The floorplan and scan check and the
# early sign-off run on the placed design before routing starts.
CI_STEPS := model-check reset-x-check check early signoff-ci ci-flow equiv

# The build at full size takes about 5 GB. A full disk stops a layout check without its
# verdict, late in the run, so the space is checked first.
CI_DISK_GB := 8

ci:
	@free=$$(df -Pk . | awk 'NR == 2 { print int($$4 / 1048576) }'); \
	echo "ci: $$free GB free on the build's disk"; \
	if [ $$free -lt $(CI_DISK_GB) ]; then echo "ci: FAIL, the build needs $(CI_DISK_GB) GB"; exit 1; fi
	@mkdir -p $(CI_LOGS)
	@for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
		echo "ci: $$step $$result $$(( $$(date +%s) - start )) s"; \
		if [ $$result = FAIL ]; then tail -40 $(CI_LOGS)/$$step.log; exit 1; fi; \
	done

# SIGN-OFF
# Every check runs after the GDS is built, and the target fails if any of them did. Other
# checks join the list with a line of their own.
signoff-checks: model-check reset-x-check check equiv
signoff-checks: own-checks

signoff:
	$(MAKE) final
	$(MAKE) -k signoff-full signoff-checks

# SIGNOFF_ARGS adds options, for example SIGNOFF_ARGS="-j 4 --record" to renew runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff-full:
	$(call signoff_run,build/signoff-full,$(SIGNOFF_ARGS))
