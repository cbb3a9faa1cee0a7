DESIGN := emap
DESIGN_JSON ?= design.json
BUILD ?= build/$(DESIGN)
OVERLAY := build/$(DESIGN)/overlay/emap_overlay.tcl
FUNC_SDC := constraints/emap_func.sdc
SHIFT_SDC := constraints/emap_shift.sdc

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# The stage scripts time at the corner that sign-off would name for setup.
export SIGNOFF_MODE ?= func
export SIGNOFF_CORNER ?= SS
export SIGNOFF_ROLE ?= slow

# SOURCES
json_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); v = d.get("$(1)") or []; v = [f"{k}={x}" for k, x in v.items()] if isinstance(v, dict) else v; print(" ".join(v) if isinstance(v, list) else v)')
ifneq ($(wildcard $(DESIGN_JSON)),)
TOP := $(call json_field,top)
SOURCES := $(call json_field,files)
INCLUDES := $(call json_field,inc)
DEFINES := $(call json_field,defines)
endif

export EMAP_TOP = $(TOP)
export EMAP_THREADS = $(THREADS)
export EMAP_SOURCES = $(SOURCES)
export EMAP_INCLUDES = $(INCLUDES)
export EMAP_DEFINES = $(DEFINES)
export EMAP_BUILD = $(BUILD)
export EMAP_FUNC_SDC = $(FUNC_SDC)
export EMAP_SHIFT_SDC = $(SHIFT_SDC)
export EMAP_HOOKS = $(LAYOUT_HOOKS)
export EMAP_OVERLAY = $(OVERLAY)

TOOL_VERSIONS := $(shell $(SYNTH_VERSION); $(LAYOUT_VERSION))
SIGNATURES := $(BUILD)/signatures
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

# A stage runs again only when the content of its inputs changes. Each signature file holds
# a hash of its inputs, the tool versions and settings, and is rewritten only when that
# hash moves, so make's dates follow content.
define signature
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS) $(THREADS) $(SIGNOFF_MODE) $(SIGNOFF_CORNER) $(TOP) $(DEFINES)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

# run_timed NAME, COMMAND: runs a step with its log and its wall time.
define run_timed
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "running $(1)"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(LOGS)/$(1).time; cat $(LOGS)/$(1).time
endef

.PHONY: all synth overlay place placed_report ir check clean FORCE
all: place

# OVERLAY
overlay: $(OVERLAY)

$(SIGNATURES)/overlay.sig: constraints/make_overlay.tcl flow/kit.tcl FORCE
	$(signature)

$(OVERLAY): $(SIGNATURES)/overlay.sig
	tclsh constraints/make_overlay.tcl $@

# SYNTHESIS
SYNTH_INPUTS := $(DESIGN_JSON) $(SOURCES) tools/synth.tcl tools/tools.mk flow/kit.tcl $(FUNC_SDC) $(OVERLAY)

synth: $(BUILD)/1_synth.v $(REPORTS)/synth_units.txt

$(SIGNATURES)/synth.sig: $(SYNTH_INPUTS) FORCE
	$(signature)

$(BUILD)/1_synth.v: $(SIGNATURES)/synth.sig
	$(call run_timed,1_synth,$(SYNTH_RUN) netlist $(BUILD))
	cp $(BUILD)/synth_cells.txt $(BUILD)/synth_area.txt $(BUILD)/synth_paths.txt $(BUILD)/synth_wns.txt $(REPORTS)/
	mkdir -p $(BUILD)/synth && cp $@ $(BUILD)/synth/$(DESIGN).v

# Cell counts by unit come from a second run that keeps the hierarchy.
$(REPORTS)/synth_units.txt: $(SIGNATURES)/synth.sig
	@mkdir -p $(BUILD)/units
	$(call run_timed,1_synth_units,$(SYNTH_RUN) counts $(BUILD)/units)
	cp $(BUILD)/units/synth_units.txt $@

# LAYOUT STAGES
# Stages in order: name, database in, database out, and "timed" where the stage reads the
# constraints. The clock tree, routing and finishing stages join this table.
STAGE_SCRIPTS := flow/common.tcl flow/kit.tcl flow/settings.tcl tools/tools.mk $(wildcard $(LAYOUT_HOOKS)/*.tcl)
TIMED := $(FUNC_SDC) $(OVERLAY)

LAYOUT_STAGES := \
	floorplan:1_synth.v:2_floorplan.odb: \
	pins:2_floorplan.odb:3_pins.odb: \
	pdn:3_pins.odb:4_pdn.odb: \
	taps:4_pdn.odb:5_taps.odb: \
	scan_swap:5_taps.odb:6_1_scan_swap.odb: \
	global_place:6_1_scan_swap.odb:6_2_global_place.odb:timed \
	scan_chains:6_2_global_place.odb:6_3_scan_chains.odb:timed \
	resize:6_3_scan_chains.odb:7_1_resize.odb:timed \
	detail_place:7_1_resize.odb:7_2_detail_place.odb:timed

stage_name = $(word 1,$(subst :, ,$(1)))
stage_in = $(word 2,$(subst :, ,$(1)))
stage_out = $(word 3,$(subst :, ,$(1)))
stage_timed = $(word 4,$(subst :, ,$(1)))

define layout_stage
$(SIGNATURES)/$(call stage_name,$(1)).sig: $(BUILD)/$(call stage_in,$(1)) flow/$(call stage_name,$(1)).tcl $(STAGE_SCRIPTS) $(if $(call stage_timed,$(1)),$(TIMED)) FORCE
	$$(signature)

$(BUILD)/$(call stage_out,$(1)): $(SIGNATURES)/$(call stage_name,$(1)).sig
	$$(call run_timed,$(basename $(call stage_out,$(1))),EMAP_IN=$(BUILD)/$(call stage_in,$(1)) EMAP_OUT=$$@ $(LAYOUT_RUN) flow/$(call stage_name,$(1)).tcl)

.PHONY: $(call stage_name,$(1)) do-$(call stage_name,$(1))
$(call stage_name,$(1)): $(BUILD)/$(call stage_out,$(1))

# Runs the stage alone from the saved database before it.
do-$(call stage_name,$(1)):
	$$(call run_timed,$(basename $(call stage_out,$(1))),EMAP_IN=$(BUILD)/$(call stage_in,$(1)) EMAP_OUT=$(BUILD)/$(call stage_out,$(1)) $(LAYOUT_RUN) flow/$(call stage_name,$(1)).tcl)
endef

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

place: placed_report ir $(REPORTS)/synth_units.txt

# PLACED TIMING AND THE DEF FOR THE EARLY SIGN-OFF CHECK
placed_report: $(REPORTS)/placed.summary.txt

$(SIGNATURES)/placed_report.sig: $(BUILD)/7_2_detail_place.odb flow/report_placed.tcl $(STAGE_SCRIPTS) $(TIMED) FORCE
	$(signature)

$(REPORTS)/placed.summary.txt: $(SIGNATURES)/placed_report.sig
	$(call run_timed,placed_report,EMAP_IN=$(BUILD)/7_2_detail_place.odb EMAP_OUT= $(LAYOUT_RUN) flow/report_placed.tcl)
	cat $@

# IR ESTIMATE ON THE FIRST FLOORPLAN
ir: $(REPORTS)/ir_floorplan.txt

$(SIGNATURES)/ir.sig: $(BUILD)/5_taps.odb flow/ir.tcl $(STAGE_SCRIPTS) FORCE
	$(signature)

$(REPORTS)/ir_floorplan.txt: $(SIGNATURES)/ir.sig
	$(call run_timed,ir_floorplan,EMAP_IN=$(BUILD)/5_taps.odb EMAP_OUT=$@ $(LAYOUT_RUN) flow/ir.tcl)

# OWN CHECK OF THE PLACED DESIGN
check: $(BUILD)/7_2_detail_place.odb
	EMAP_IN=$< $(CHECK_RUN) flow/check_placed.tcl 2>&1 | tee $(REPORTS)/check_placed.txt | grep -E 'FAIL|CHECK'

clean:
	rm -rf $(BUILD)

FORCE:
