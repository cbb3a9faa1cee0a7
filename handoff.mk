# HAND-OFF VIEWS
# Every view comes from the final database and its GDS, as sign-off judges them, into one
# folder. Each view is read back once, in a fresh session, and the target fails on a view
# that is missing, empty or unreadable.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(REPORTS)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SPEF := $(HANDOFF)/$(DESIGN).spef
HANDOFF_NETLIST := $(HANDOFF)/$(DESIGN).v

# Each session takes HANDOFF_THREADS, so that make -j can run several side by side.
HANDOFF_THREADS ?= 4
HANDOFF_LAYOUT = EMAP_THREADS=$(HANDOFF_THREADS) $(LAYOUT_RUN)
HANDOFF_TIMER = EMAP_THREADS=$(HANDOFF_THREADS) openroad -exit -no_init -threads $(HANDOFF_THREADS)
PYTHON_EXE ?= python3

role_of = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
pin_count = $$(awk '/^PINS/ { print $$2; exit }' $(HANDOFF)/$(DESIGN).def)

HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).odb $(HANDOFF)/$(DESIGN).def $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef \
	$(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF)/$(DESIGN)_overlay.tcl $(HANDOFF)/clock_wires.txt $(HANDOFF)/scan_chains.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_CHECKS := $(patsubst $(HANDOFF)/%,$(HANDOFF_WORK)/%.check,$(HANDOFF_VIEWS))

# The checks count the pins of the handed-off DEF.
$(HANDOFF_CHECKS): $(HANDOFF)/$(DESIGN).def

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(HANDOFF)/liberty_vs_timing.txt $(HANDOFF)/pins.rst
	@cat $(HANDOFF_CHECKS) > $(HANDOFF)/readback.txt
	@cat $(HANDOFF)/readback.txt

# The final stage writes the netlist beside its database.
$(FINAL)/$(DESIGN).v: $(BUILD)/10_final.odb

# COPIES
$(HANDOFF)/$(DESIGN).odb: $(BUILD)/10_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).def $(HANDOFF)/$(DESIGN).gds $(HANDOFF_NETLIST): $(HANDOFF)/%: $(FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN)_overlay.tcl: $(OVERLAY)
	@mkdir -p $(@D)
	cp $< $@

# LEF ABSTRACT
$(SIGNATURES)/handoff_lef.sig: $(BUILD)/10_final.odb flow/handoff_lef.tcl $(STAGE_SCRIPTS) FORCE
	$(signature)

$(HANDOFF)/$(DESIGN).lef: $(SIGNATURES)/handoff_lef.sig
	@mkdir -p $(@D)
	$(call run_timed,handoff_lef,EMAP_IN=$(BUILD)/10_final.odb EMAP_OUT=$@ $(HANDOFF_LAYOUT) flow/handoff_lef.tcl)

# PARASITICS
# Sign-off extracts from the DEF in OpenROAD, with one set of rules for every corner of the
# kit, so one SPEF serves SS, TT and FF.
$(SIGNATURES)/handoff_spef.sig: $(FINAL)/$(DESIGN).def flow/handoff_spef.tcl $(STAGE_SCRIPTS) FORCE
	$(signature)

$(HANDOFF_SPEF): $(SIGNATURES)/handoff_spef.sig
	@mkdir -p $(@D)
	$(call run_timed,handoff_spef,EMAP_DEF=$(FINAL)/$(DESIGN).def EMAP_OUT=$@ $(HANDOFF_TIMER) flow/handoff_spef.tcl)

# TIMING MODELS
# Each corner is written in a session of its own, from the functional constraints of that
# corner with the overlay's derates, and without the drivers at the clock pins.
$(SIGNATURES)/handoff_lib_%.sig: $(BUILD)/10_final.odb $(HANDOFF_SPEF) $(HANDOFF)/$(DESIGN)_func_%.sdc flow/handoff_liberty.tcl $(STAGE_SCRIPTS) FORCE
	$(signature)

$(HANDOFF)/$(DESIGN)_%.lib: $(SIGNATURES)/handoff_lib_%.sig
	$(call run_timed,handoff_lib_$*,EMAP_IN=$(BUILD)/10_final.odb EMAP_SPEF=$(HANDOFF_SPEF) EMAP_SDC=$(HANDOFF)/$(DESIGN)_func_$*.sdc \
		SIGNOFF_CORNER=$* SIGNOFF_ROLE=$(call role_of,$*) EMAP_OUT=$@ $(HANDOFF_LAYOUT) flow/handoff_liberty.tcl)

# CLOCK WIRES
$(SIGNATURES)/handoff_clock_wires.sig: $(BUILD)/10_final.odb $(FINAL)/$(DESIGN).def $(OVERLAY) flow/clock_wires.tcl $(STAGE_SCRIPTS) FORCE
	$(signature)

$(HANDOFF)/clock_wires.txt: $(SIGNATURES)/handoff_clock_wires.sig
	@mkdir -p $(@D)
	$(call run_timed,handoff_clock_wires,EMAP_IN=$(BUILD)/10_final.odb EMAP_DEF=$(FINAL)/$(DESIGN).def EMAP_OUT=$@ $(HANDOFF_LAYOUT) flow/clock_wires.tcl)

# SCAN CHAINS
# Each chain's clock, length and whether it inverts, traced in the final database.
$(SIGNATURES)/handoff_scan.sig: $(BUILD)/10_final.odb scripts/scan_chains.tcl $(STAGE_SCRIPTS) FORCE
	$(signature)

$(HANDOFF)/scan_chains.txt: $(SIGNATURES)/handoff_scan.sig
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call run_timed,handoff_scan,EMAP_IN=$(BUILD)/10_final.odb EMAP_CHAINS=$(HANDOFF_WORK)/scan_chains.raw \
		EMAP_NETLIST=$(HANDOFF_WORK)/scan_netlist.v $(HANDOFF_LAYOUT) scripts/scan_chains.tcl)
	{ echo "chain clock flops inverted"; cat $(HANDOFF_WORK)/scan_chains.raw; } > $@

# CONSTRAINTS AND BLOCK TIMING
# Each mode and corner is timed as sign-off times it, with the committed constraints on the
# handed-off netlist and parasitics, and the session writes them out. One file for each
# mode and corner, because the overlay's derates follow the corner, and the port budgets
# name the reference registers that sign-off takes on this layout. The functional mode's
# port paths are set against the timing models.
define handoff_timing
$(SIGNATURES)/handoff_timing_$(1)_$(2).sig: $(HANDOFF_NETLIST) $(HANDOFF_SPEF) constraints/$(DESIGN)_$(1).sdc $(OVERLAY) flow/handoff_timing.tcl $(STAGE_SCRIPTS) FORCE
	$$(signature)

$(HANDOFF)/$(DESIGN)_$(1)_$(2).sdc $(HANDOFF_WORK)/timing_$(1)_$(2).txt &: $(SIGNATURES)/handoff_timing_$(1)_$(2).sig
	@mkdir -p $(HANDOFF_WORK)
	$$(call run_timed,handoff_timing_$(1)_$(2),EMAP_NETLIST=$(HANDOFF_NETLIST) EMAP_SPEF=$(HANDOFF_SPEF) EMAP_MODE_SDC=constraints/$(DESIGN)_$(1).sdc \
		SIGNOFF_MODE=$(1) SIGNOFF_CORNER=$(2) SIGNOFF_ROLE=$(call role_of,$(2)) EMAP_OUT=$(HANDOFF_WORK)/timing_$(1)_$(2).txt \
		EMAP_SDC_OUT=$(HANDOFF)/$(DESIGN)_$(1)_$(2).sdc $(HANDOFF_TIMER) flow/handoff_timing.tcl)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(mode),$(corner)))))

# The functional mode timed once more from the constraints that each model is written from,
# which have no driver at the clock pins, so that the model meets the block like for like.
$(HANDOFF_WORK)/timing_views_%.txt: $(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF_NETLIST) $(HANDOFF_SPEF) flow/handoff_timing.tcl
	$(call run_timed,handoff_timing_views_$*,EMAP_NETLIST=$(HANDOFF_NETLIST) EMAP_SPEF=$(HANDOFF_SPEF) EMAP_MODE_SDC=$(HANDOFF_WORK)/$(DESIGN)_func_$*.model.sdc \
		SIGNOFF_MODE=views SIGNOFF_CORNER=$* SIGNOFF_ROLE=$(call role_of,$*) EMAP_OUT=$@ $(HANDOFF_TIMER) flow/handoff_timing.tcl)

$(HANDOFF)/liberty_vs_timing.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF_WORK)/timing_func_$(corner).txt \
		$(HANDOFF_WORK)/timing_views_$(corner).txt) scripts/liberty_compare.py
	python3 scripts/liberty_compare.py $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF)/$(DESIGN)_$(corner).lib \
		$(HANDOFF_WORK)/timing_func_$(corner) $(HANDOFF_WORK)/timing_views_$(corner) $(HANDOFF)/$(DESIGN)_func_$(corner).sdc) > $@
	cat $@

# The integration notes carry this table of the pins by edge.
$(HANDOFF)/pins.rst: $(HANDOFF)/$(DESIGN).lef scripts/pin_table.py
	python3 scripts/pin_table.py $< > $@

# READ-BACK CHECKS
# handoff_check VIEW, FILE, TOOL, VARIABLES: reads one view back, after it is found and not empty.
define handoff_check
	@mkdir -p $(@D)
	@test -s $(2) || { echo "FAIL  $(notdir $(2)): missing or empty"; exit 1; }
	@EMAP_VIEW=$(1) EMAP_FILE=$(2) EMAP_OUT=$@ EMAP_PINS=$(pin_count) $(4) $(3) flow/handoff_check.tcl > $(LOGS)/check_$(notdir $(2)).log 2>&1 \
		|| { tail -5 $(LOGS)/check_$(notdir $(2)).log; exit 1; }
	@cat $@
endef

$(HANDOFF_WORK)/$(DESIGN).gds.check: $(HANDOFF)/$(DESIGN).gds flow/handoff_gds.py
	@mkdir -p $(@D)
	@test -s $< || { echo "FAIL  $(notdir $<): missing or empty"; exit 1; }
	@$(PYTHON_EXE) flow/handoff_gds.py $< $(TOP) fakeram_ $(pin_count) $$(awk '/^COMPONENTS/ { print $$2; exit }' $(HANDOFF)/$(DESIGN).def) \
		"$$(awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^DIEAREA/ { print $$3 / units, $$4 / units, $$7 / units, $$8 / units; exit }' $(HANDOFF)/$(DESIGN).def)" $@ \
		$(STREAM_TECH) $(CELL_GDS)

$(HANDOFF_WORK)/$(DESIGN).odb.check: $(HANDOFF)/$(DESIGN).odb flow/handoff_check.tcl
	$(call handoff_check,db,$<,$(HANDOFF_LAYOUT))

$(HANDOFF_WORK)/$(DESIGN).def.check: $(HANDOFF)/$(DESIGN).def flow/handoff_check.tcl
	$(call handoff_check,def,$<,$(HANDOFF_TIMER))

$(HANDOFF_WORK)/$(DESIGN).lef.check: $(HANDOFF)/$(DESIGN).lef flow/handoff_check.tcl
	$(call handoff_check,lef,$<,$(HANDOFF_TIMER))

$(HANDOFF_WORK)/$(DESIGN).v.check: $(HANDOFF_NETLIST) flow/handoff_check.tcl
	$(call handoff_check,netlist,$<,$(HANDOFF_TIMER),EMAP_NETLIST=$(HANDOFF_NETLIST))

$(HANDOFF_WORK)/$(DESIGN).spef.check: $(HANDOFF_SPEF) $(HANDOFF_NETLIST) flow/handoff_check.tcl
	$(call handoff_check,spef,$<,$(HANDOFF_TIMER),EMAP_NETLIST=$(HANDOFF_NETLIST))

$(HANDOFF_WORK)/$(DESIGN)_%.lib.check: $(HANDOFF)/$(DESIGN)_%.lib flow/handoff_check.tcl
	$(call handoff_check,liberty,$<,$(HANDOFF_TIMER))

$(HANDOFF_WORK)/$(DESIGN)_overlay.tcl.check: $(HANDOFF)/$(DESIGN)_overlay.tcl $(HANDOFF)/$(DESIGN)_func_SS.sdc $(HANDOFF_NETLIST) $(HANDOFF_SPEF) flow/handoff_check.tcl
	$(call handoff_check,overlay,$<,$(HANDOFF_TIMER),EMAP_NETLIST=$(HANDOFF_NETLIST) EMAP_SPEF=$(HANDOFF_SPEF) EMAP_SDC=$(HANDOFF)/$(DESIGN)_func_SS.sdc)

define handoff_sdc_check
$(HANDOFF_WORK)/$(DESIGN)_$(1)_$(2).sdc.check: $(HANDOFF)/$(DESIGN)_$(1)_$(2).sdc $(HANDOFF_WORK)/timing_$(1)_$(2).txt $(HANDOFF_NETLIST) $(HANDOFF_SPEF) flow/handoff_check.tcl
	$$(call handoff_check,sdc,$$<,$(HANDOFF_TIMER),EMAP_NETLIST=$(HANDOFF_NETLIST) EMAP_SPEF=$(HANDOFF_SPEF) \
		EMAP_REFERENCE=$(HANDOFF_WORK)/timing_$(1)_$(2).txt SIGNOFF_MODE=$(1) SIGNOFF_CORNER=$(2) SIGNOFF_ROLE=$(call role_of,$(2)))
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_check,$(mode),$(corner)))))

# The scan stage writes its chain report beside its database.
$(REPORTS)/scan_chains.txt: $(BUILD)/6_4_scan_chains.odb

# The traced chains must be those that the flow stitched.
$(HANDOFF_WORK)/scan_chains.txt.check: $(HANDOFF)/scan_chains.txt $(REPORTS)/scan_chains.txt
	@mkdir -p $(@D)
	@test -s $< || { echo "FAIL  $(notdir $<): missing or empty"; exit 1; }
	@awk 'NR == FNR { if (FNR > 1) stitched[$$1] = $$2 " " $$3; next } \
		FNR > 1 { chains++; flops += $$3; if (stitched[$$1] != $$2 " " $$3) differ++ } \
		END { bad = differ || chains != length(stitched); \
			printf "%s  scan_chains.txt: %d chains, %d flops, %d differ from the flow'"'"'s stitching\n", bad ? "FAIL" : "PASS", chains, flops, differ; exit bad }' \
		$(REPORTS)/scan_chains.txt $< > $@ || { cat $@; exit 1; }
	@cat $@

# The clock wire report is read back by its verdict.
$(HANDOFF_WORK)/clock_wires.txt.check: $(HANDOFF)/clock_wires.txt
	@mkdir -p $(@D)
	@grep -E '^(PASS|FAIL)  ' $< | sed 's/^\(PASS\|FAIL\)  /\1  clock_wires.txt: /' > $@
	@cat $@
	@grep -q '^PASS  ' $@
