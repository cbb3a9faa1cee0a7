source flow/common.tcl
load_stage

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_after_tree
estimate_parasitics -placement

# HOLD AT FF
# Only hold is timed in this session. Setup at SS is checked again in the next stage. The
# kit's hold buffers (HB*xp67) are free here alone: an HB4xp67 gives about 34 ps at FF in
# 0.102 um2, where three BUFx2 take 0.219 um2.
unset_dont_use [get_lib_cells HB*xp67_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells HB*xp67_*]

detailed_placement
check_placement

report_worst_slack -min -digits 1 > $reports/hold_fast.slack.txt
report_tns -min -digits 1 >> $reports/hold_fast.slack.txt

save_stage
