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

# In CI these checks run beside the layout steps. Six cores beside the layout's eight leave
# one for make, the shells and the layout's single-threaded steps, and the checks still end
# well before the layout does.
SIGNOFF_CI_CORES ?= 6

signoff-ci:
	$(call signoff_run,build/signoff-ci,--only $(SIGNOFF_CI_ONLY) -j $(SIGNOFF_CI_CORES))

# The placed report writes the DEF, after the scan chains are stitched. The check keeps to the
# layout's share of the cores, because in CI it runs beside the RTL checks.
early: placed_report
	$(call signoff_run,build/signoff-early,--early $(BUILD)/7_2_detail_place.def -j $(THREADS))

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
# The model and reset checks take seconds, so they go first and a broken landing fails at once.
# The sign-off command's RTL checks read only the sources and the benches, so they run beside
# the layout steps. The layout steps stay in order, because every make of them rewrites the
# same stage signatures.
CI_FIRST := model-check reset-x-check
CI_LAYOUT := check early ci-flow equiv
CI_BESIDE := signoff-ci
CI_STEPS := $(CI_FIRST) $(CI_LAYOUT) $(CI_BESIDE)
CI_SUMMARY := $(CI_LOGS)/summary.txt

# The build at full size takes about 5 GB. A full disk stops a layout check without its
# verdict, late in the run, so the space is checked first.
CI_DISK_GB := 8

# ci_lane STEPS: runs the steps in order, each with its own log, and stops at the first that
# fails. The summary collects every result line.
define ci_lane
for step in $(1); do \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "ci: $$step $$result $$(( $$(date +%s) - start )) s" | tee -a $(CI_SUMMARY); \
	if [ $$result = FAIL ]; then break; fi; \
done
endef

# Each lane runs in a process group of its own, which an interrupt or a stop of CI ends at
# once. Without that a background lane ignores the terminal's interrupt and goes on alone. A
# step passes only on its own PASS line, so a lane that dies without one fails CI.
ci:
	@free=$$(df -Pk . | awk 'NR == 2 { print int($$4 / 1048576) }'); \
	echo "ci: $$free GB free on the build's disk"; \
	if [ $$free -lt $(CI_DISK_GB) ]; then echo "ci: FAIL, the build needs $(CI_DISK_GB) GB"; exit 1; fi
	@mkdir -p $(CI_LOGS); \
	rm -f $(CI_SUMMARY); \
	touch $(CI_SUMMARY); \
	begin=$$(date +%s); \
	$(call ci_lane,$(CI_FIRST)); \
	if ! grep -q ' FAIL ' $(CI_SUMMARY); then \
		set -m; \
		( $(call ci_lane,$(CI_LAYOUT)) ) < /dev/null & \
		layout=$$!; \
		( $(call ci_lane,$(CI_BESIDE)) ) < /dev/null & \
		beside=$$!; \
		set +m; \
		trap 'kill -TERM -- -'$$layout' -'$$beside' 2> /dev/null; exit 130' INT TERM HUP; \
		wait $$layout $$beside; \
		trap - INT TERM HUP; \
	fi; \
	verdict=PASS; \
	for step in $(CI_STEPS); do \
		if grep -q "^ci: $$step PASS " $(CI_SUMMARY); then continue; fi; \
		verdict=FAIL; \
		if grep -q "^ci: $$step FAIL " $(CI_SUMMARY); then \
			echo "ci: $$step log ends:"; \
			tail -40 $(CI_LOGS)/$$step.log; \
		else \
			echo "ci: $$step did not run"; \
		fi; \
	done; \
	echo "ci: $$verdict $$(( $$(date +%s) - begin )) s"; \
	test $$verdict = PASS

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
