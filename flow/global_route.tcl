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

# GLOBAL ROUTE
global_route -congestion_report_file $reports/global_route.congestion.rpt

# REPAIR ON THE ROUTES
# Setup at SS is repaired once on the global routes. Hold stays as the fast corner left it,
# so the repair may not take hold slack. The incremental session must open before the
# repair, so that the router sees what the repair changes. Slew and load are left to the
# repair after detailed routing, because a repair of the limits here buffers every net that
# meets them narrowly (some 20,000) and crowds the routes again.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/global_route.congestion.rpt

# ROUTABILITY
hook routability

# The congestion map is drawn from this DEF.
write_def $build/9_1_global_route.def

save_stage
