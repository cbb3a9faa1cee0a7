source flow/common.tcl
load_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the router's patches.
set final $build/final
file mkdir $final
write_db $final/emap.odb
write_def $final/emap.def
write_verilog $final/emap.v
write_verilog -include_pwr_gnd $final/emap_power.v

# PARASITICS AND TIMING AT THIS CORNER
extract_routes $final/emap.spef
report_worst_slack -max -digits 1 > $reports/final.slack.txt
report_worst_slack -min -digits 1 >> $reports/final.slack.txt
report_tns -digits 1 >> $reports/final.slack.txt

save_stage
