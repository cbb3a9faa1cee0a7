source flow/common.tcl
load_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing

# CLOCK ROUTING LAYERS
lassign [clock_nets] clock_pin_nets clock_trunk_nets clock_leaf_nets
hook clock_layers

# DETAILED ROUTE
# A route that has not closed within the time limit stops with its markers left, and the
# count decides whether the run goes on.
detailed_route -output_drc $reports/detail_route.drc.rpt -droute_time_limit $route_time_limit \
    -bottom_routing_layer $route_min_layer -top_routing_layer $route_max_layer

save_stage
