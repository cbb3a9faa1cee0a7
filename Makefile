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

.PHONY: all synth overlay place placed_report ir check cts_report congestion route eco_hold eco_slew route_report final picture ci-flow clean FORCE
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
# Stages in order: name, database in, database out, "timed" where the stage reads the
# constraints, and the corner where it is not SS. The grid is built before the pins, so that
# the pin placer keeps the pins clear of the straps that run out to the die's edge. On the
# routes, hold at FF is repaired before setup at SS, because the FF session cannot see the
# setup slack that its sizing takes, and the SS repair then wins it back.
STAGE_SCRIPTS := flow/common.tcl flow/kit.tcl flow/settings.tcl tools/tools.mk $(wildcard $(LAYOUT_HOOKS)/*.tcl)
# The workload's port dump (power.mk) prices power in every timed stage.
WORKLOAD_VCD := $(BUILD)/power/workload.vcd
TIMED := $(FUNC_SDC) $(OVERLAY) $(WORKLOAD_VCD)

LAYOUT_STAGES := \
	floorplan:1_synth.v:2_floorplan.odb: \
	pdn:2_floorplan.odb:3_pdn.odb: \
	pins:3_pdn.odb:4_pins.odb: \
	taps:4_pins.odb:5_taps.odb: \
	scan_swap:5_taps.odb:6_1_scan_swap.odb: \
	regions:6_1_scan_swap.odb:6_2_regions.odb: \
	global_place:6_2_regions.odb:6_3_global_place.odb:timed \
	scan_chains:6_3_global_place.odb:6_4_scan_chains.odb:timed \
	resize:6_4_scan_chains.odb:7_1_resize.odb:timed \
	detail_place:7_1_resize.odb:7_2_detail_place.odb:timed \
	cts:7_2_detail_place.odb:8_1_cts.odb:timed \
	cts_repair:8_1_cts.odb:8_2_cts_repair.odb:timed \
	hold_fast:8_2_cts_repair.odb:8_3_hold_fast.odb:timed:FF \
	global_route:8_3_hold_fast.odb:9_1_global_route.odb:timed \
	detail_route:9_1_global_route.odb:9_2_detail_route.odb:timed \
	route_hold_fast:9_2_detail_route.odb:9_3_route_hold_fast.odb:timed:FF \
	route_repair:9_3_route_hold_fast.odb:9_4_route_repair.odb:timed \
	route_clock:9_4_route_repair.odb:9_5_route_clock.odb:timed \
	eco_slew:9_5_route_clock.odb:9_6_eco_slew.odb:timed \
	eco_slew_last:9_7_eco_hold.odb:9_8_eco_slew_last.odb:timed \
	final:9_8_eco_slew_last.odb:10_final.odb:timed

stage_name = $(word 1,$(subst :, ,$(1)))
stage_in = $(word 2,$(subst :, ,$(1)))
stage_out = $(word 3,$(subst :, ,$(1)))
stage_timed = $(word 4,$(subst :, ,$(1)))
stage_corner = $(word 5,$(subst :, ,$(1)))

# A stage that names the fast corner times hold there, with the fast role's derates.
corner_env = $(if $(call stage_corner,$(1)),SIGNOFF_CORNER=$(call stage_corner,$(1)) SIGNOFF_ROLE=fast)
power_env = $(if $(call stage_timed,$(1)),EMAP_WORKLOAD_VCD=$(WORKLOAD_VCD))

define layout_stage
$(SIGNATURES)/$(call stage_name,$(1)).sig: $(BUILD)/$(call stage_in,$(1)) flow/$(call stage_name,$(1)).tcl $(STAGE_SCRIPTS) $(if $(call stage_timed,$(1)),$(TIMED)) FORCE
	$$(signature)

$(BUILD)/$(call stage_out,$(1)): $(SIGNATURES)/$(call stage_name,$(1)).sig
	$$(call run_timed,$(basename $(call stage_out,$(1))),EMAP_IN=$(BUILD)/$(call stage_in,$(1)) EMAP_OUT=$$@ $(call corner_env,$(1)) $(call power_env,$(1)) $(LAYOUT_RUN) flow/$(call stage_name,$(1)).tcl)

.PHONY: $(call stage_name,$(1)) do-$(call stage_name,$(1))
$(call stage_name,$(1)): $(BUILD)/$(call stage_out,$(1))

# Runs the stage alone from the saved database before it.
do-$(call stage_name,$(1)):
	$$(call run_timed,$(basename $(call stage_out,$(1))),EMAP_IN=$(BUILD)/$(call stage_in,$(1)) EMAP_OUT=$(BUILD)/$(call stage_out,$(1)) $(call corner_env,$(1)) $(call power_env,$(1)) $(LAYOUT_RUN) flow/$(call stage_name,$(1)).tcl)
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

# TIMING BEHIND THE TREE
# Setup at SS and hold at both corners, each corner in a session of its own.
cts_report: $(REPORTS)/cts.SS.txt $(REPORTS)/cts.FF.txt

$(REPORTS)/cts.%.txt: $(BUILD)/8_3_hold_fast.odb flow/report_stage.tcl
	$(call run_timed,cts_report_$*,EMAP_IN=$< EMAP_OUT=$@ SIGNOFF_CORNER=$* SIGNOFF_ROLE=$(if $(filter FF,$*),fast,slow) $(LAYOUT_RUN) flow/report_stage.tcl)
	cat $@

# IR ESTIMATE ON THE FIRST FLOORPLAN AND ON THE PLACED DESIGN
# Both write the rails' source points for sign-off to $(BUILD)/power_sources.toml.
ir: $(REPORTS)/ir_floorplan.txt $(REPORTS)/ir_placed.txt

$(SIGNATURES)/ir.sig: $(BUILD)/5_taps.odb flow/ir.tcl $(STAGE_SCRIPTS) FORCE
	$(signature)

$(REPORTS)/ir_floorplan.txt: $(SIGNATURES)/ir.sig
	$(call run_timed,ir_floorplan,EMAP_IN=$(BUILD)/5_taps.odb EMAP_OUT=$@ $(LAYOUT_RUN) flow/ir.tcl)

$(SIGNATURES)/ir_placed.sig: $(BUILD)/7_2_detail_place.odb flow/ir.tcl $(STAGE_SCRIPTS) FORCE
	$(signature)

$(REPORTS)/ir_placed.txt: $(SIGNATURES)/ir_placed.sig
	$(call run_timed,ir_placed,EMAP_IN=$(BUILD)/7_2_detail_place.odb EMAP_OUT=$@ $(LAYOUT_RUN) flow/ir.tcl)

# CONGESTION MAP
# The global routes' demand over capacity, drawn by OpenROAD from its own global route of
# the same placement.
congestion: $(REPORTS)/congestion.png

$(REPORTS)/congestion.png: $(BUILD)/9_1_global_route.odb flow/congestion_picture.tcl flow/settings.tcl
	$(call run_timed,congestion,EMAP_DEF=$(BUILD)/9_1_global_route.def EMAP_OUT=$@ EMAP_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) flow/congestion_picture.tcl)

# ROUTED DESIGN AND GDS
route: $(BUILD)/9_4_route_repair.odb

# CLOCK DRIVERS AND TRANSITION ECO ON THE ROUTES
# The stages route_clock and eco_slew above. route_clock sizes the tree's own drivers of the
# clock nets that come out of extraction near the clock limit, and a net still over the
# limit itself behind the strongest driver of its kind gets a tree buffer halfway to its far
# pins; a clock gate whose port registers arrive late against the register mean takes, with
# the tree below it, the fastest threshold voltage of its cells. eco_slew takes the data
# pins over the transition limits at SS, with the case on
# scan_en lifted: their drivers take stronger cells of their own kind, and a driver at its
# strongest gets a buffer halfway along its wire. eco_slew_last runs the same script once
# more behind the hold ECO, whose routes at FF can come out over the limits at SS.
$(SIGNATURES)/eco_slew_last.sig: flow/eco_slew.tcl

# HOLD ECO ON THE ROUTES
# The repair at SS runs last and cannot see FF, so the FF hold misses that it leaves get
# cells at their endpoints on the routed design. It follows the transition ECO, whose
# larger drivers speed up paths at FF. Each step is a session at one corner: the FF
# endpoints, their setup slack at SS, then the cells and their routes at FF.
ECO_HOLD_IN := $(BUILD)/9_6_eco_slew.odb
ECO_HOLD_INPUTS := $(ECO_HOLD_IN) $(STAGE_SCRIPTS) $(TIMED)

eco_hold: $(BUILD)/9_7_eco_hold.odb

$(SIGNATURES)/eco_hold_ends.sig: $(ECO_HOLD_INPUTS) flow/eco_hold_ends.tcl FORCE
	$(signature)

$(REPORTS)/eco_hold.ends.txt: $(SIGNATURES)/eco_hold_ends.sig
	$(call run_timed,9_7_eco_hold_ends,EMAP_IN=$(ECO_HOLD_IN) EMAP_OUT=$@ SIGNOFF_CORNER=FF SIGNOFF_ROLE=fast $(LAYOUT_RUN) flow/eco_hold_ends.tcl)

$(SIGNATURES)/eco_hold_room.sig: $(REPORTS)/eco_hold.ends.txt $(ECO_HOLD_INPUTS) flow/eco_hold_room.tcl FORCE
	$(signature)

$(REPORTS)/eco_hold.room.txt: $(SIGNATURES)/eco_hold_room.sig
	$(call run_timed,9_7_eco_hold_room,EMAP_IN=$(ECO_HOLD_IN) EMAP_ENDS=$(REPORTS)/eco_hold.ends.txt EMAP_OUT=$@ $(LAYOUT_RUN) flow/eco_hold_room.tcl)

$(SIGNATURES)/eco_hold.sig: $(REPORTS)/eco_hold.room.txt $(ECO_HOLD_INPUTS) flow/eco_hold.tcl FORCE
	$(signature)

$(BUILD)/9_7_eco_hold.odb: $(SIGNATURES)/eco_hold.sig
	$(call run_timed,9_7_eco_hold,EMAP_IN=$(ECO_HOLD_IN) EMAP_ROOM=$(REPORTS)/eco_hold.room.txt EMAP_OUT=$@ SIGNOFF_CORNER=FF SIGNOFF_ROLE=fast $(LAYOUT_RUN) flow/eco_hold.tcl)

# TIMING OF THE FINAL DATABASE
# Setup at SS and hold at both corners on the extracted parasitics, with the memories'
# clock lead, each corner in a session of its own.
route_report: $(REPORTS)/route.SS.txt $(REPORTS)/route.FF.txt

$(REPORTS)/route.%.txt: $(BUILD)/10_final.odb flow/report_stage.tcl
	$(call run_timed,route_report_$*,EMAP_IN=$< EMAP_OUT=$@ EMAP_PARASITICS=$(FINAL)/emap.spef SIGNOFF_CORNER=$* SIGNOFF_ROLE=$(if $(filter FF,$*),fast,slow) $(LAYOUT_RUN) flow/report_stage.tcl)
	cat $@

FINAL := $(BUILD)/final
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
STREAM_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef

final: $(FINAL)/emap.gds $(FINAL)/emap.png

$(FINAL)/emap.def: $(BUILD)/10_final.odb

# The memories have no layout in the kit, so their cells may stay empty.
$(FINAL)/emap.gds: $(BUILD)/10_final.odb flow/stream_gds.py
	$(call run_timed,stream_gds,klayout -zz -rd tech=$(STREAM_TECH) -rd def_file=$(FINAL)/emap.def -rd top=$(TOP) \
		-rd "cells=$(CELL_GDS)" -rd "lefs=$(STREAM_LEFS)" -rd "allow_empty=fakeram_" -rd out=$@ -r flow/stream_gds.py)

# The display controls and highlights need the GUI, which runs offscreen. At 0.1 um a pixel
# the cells are drawn one by one.
$(FINAL)/emap.png: $(BUILD)/10_final.odb flow/picture.tcl
	EMAP_DEF=$(FINAL)/emap.def EMAP_OUT=$@ EMAP_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1

# README PICTURE
# The committed copy is scaled to the README's width and cut to 64 colours, which keeps it
# near 60 KB.
picture: $(FINAL)/emap.png
	magick $< -scale 440x -dither None -colors 64 -strip PNG8:runs/layout.png

# CI FLOW
# The flow at full size through detailed routing, its repair and both ECOs, held to its
# constraints, macros, supplies, routes and slack at both corners. Each corner is timed in
# the functional mode and in scan shift, whose constraints alone time the paths to scan_out
# and the scan paths from each flop to the next one of its chain at the shift period.
# A check that stops without its verdict, such as on a crash or a full disk, shows the end of
# its log, and only its own pass line passes.
# ci_check MODE, CORNER, SETTINGS
ci_check = EMAP_IN=$< EMAP_DRC=$(REPORTS)/eco_hold.drc.rpt SIGNOFF_MODE=$(1) SIGNOFF_CORNER=$(2) $(3) $(CHECK_RUN) flow/ci_check.tcl > $(REPORTS)/ci_check.$(1).$(2).txt 2>&1 \
	|| { grep -E '^(FAIL|CI FLOW|note)' $(REPORTS)/ci_check.$(1).$(2).txt; echo "ci-flow: the check of mode $(1) at $(2) failed; its log ends:"; tail -15 $(REPORTS)/ci_check.$(1).$(2).txt; exit 1; }; \
	grep -E '^(FAIL|CI FLOW|note|pass .*(slack|constraints|endpoints))' $(REPORTS)/ci_check.$(1).$(2).txt && grep -q '^CI FLOW PASS' $(REPORTS)/ci_check.$(1).$(2).txt

ci-flow: $(BUILD)/9_7_eco_hold.odb
	$(call ci_check,func,SS,)
	$(call ci_check,func,FF,SIGNOFF_ROLE=fast)
	$(call ci_check,shift,SS,)
	$(call ci_check,shift,FF,SIGNOFF_ROLE=fast)

include handoff.mk

# OWN CHECK OF THE PLACED DESIGN
check: $(BUILD)/7_2_detail_place.odb
	EMAP_IN=$< $(CHECK_RUN) flow/check_placed.tcl 2>&1 | tee $(REPORTS)/check_placed.txt | grep -E 'FAIL|CHECK'

clean:
	rm -rf $(BUILD)

FORCE:
include checks.mk
include own_checks.mk
include power.mk
