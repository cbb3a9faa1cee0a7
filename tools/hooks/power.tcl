# POWER PRICING
# Placement and the repairs price power by the workload's port dump, played through the
# netlist, and a percent of power is worth a percent of area, which also has placement line
# registers up for their clock.
set_power_test -input_vcd $::env(EMAP_WORKLOAD_VCD) -scope emap_tb/dut
set_opt_config -area_per_power 1
