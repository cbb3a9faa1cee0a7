source flow/common.tcl
load_stage

# The tree is built, so the port delays now count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing

# SLVT comes in here, for the paths that LVT cannot close behind the tree.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_after_tree
estimate_parasitics -placement

# SCAN ENABLE TREE
# The tree builder moves the clock gates to their registers, which stretches the nets to
# their test enables, so the tree is sized once more before timing repair.
repair_enable_tree

# REPAIR AT SS
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

detailed_placement
check_placement

report_worst_slack -max -digits 1 > $reports/cts_repair.slack.txt
report_worst_slack -min -digits 1 >> $reports/cts_repair.slack.txt
report_tns -digits 1 >> $reports/cts_repair.slack.txt

save_stage
