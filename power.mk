# WORKLOAD ACTIVITY
# The port dump of the workload run gives the layout its activity for power. The simulator's
# version joins this signature alone, so that the layout stages keep theirs.
WORKLOAD_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
WORKLOAD_FILES := sim/fakeram_256x128.v sim/icg_cell.v $(SOURCES) $(WORKLOAD_BENCH) tests/power/emap_workload_dump.sv

.PHONY: workload-vcd

workload-vcd: $(WORKLOAD_VCD)

$(SIGNATURES)/workload_vcd.sig: TOOL_VERSIONS += $(shell $(SIM_VERSION))
$(SIGNATURES)/workload_vcd.sig: $(DESIGN_JSON) $(WORKLOAD_FILES) scripts/workload_vcd.sh tools/sim_workload.sh tools/tools.mk FORCE
	$(signature)

$(WORKLOAD_VCD): $(SIGNATURES)/workload_vcd.sig
	$(call run_timed,workload_vcd,sh scripts/workload_vcd.sh $@ $(WORKLOAD_FILES))
	@grep -E '^(DUMP|clk_core|workload-vcd)' $(LOGS)/workload_vcd.log
