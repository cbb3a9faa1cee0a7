source flow/common.tcl
load_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_after_tree

# CLOCK ROUTING LAYERS
lassign [clock_nets] clock_pin_nets clock_trunk_nets clock_leaf_nets
hook clock_layers

# REPAIR ON THE ROUTES
# Slew, setup and hold at this session's corner on extracted parasitics. Each round routes
# the nets that it touched again, so the database stays routed.
set corner $::env(SIGNOFF_CORNER)
hook route_repair

# ROUTED TIMING AT THIS CORNER
# Timing sees the extracted wires only once the SPEF is read back.
set prefix $reports/route_repair.$corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $prefix.spef
read_spef $prefix.spef
report_worst_slack -max -digits 1 > $prefix.slack.txt
report_worst_slack -min -digits 1 >> $prefix.slack.txt
report_tns -digits 1 >> $prefix.slack.txt
report_tns -min -digits 1 >> $prefix.slack.txt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $prefix.electrical.txt

save_stage
