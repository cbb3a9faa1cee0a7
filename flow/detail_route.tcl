source flow/common.tcl
load_routed_stage

# DETAILED ROUTE
# A route that has not closed within the time limit stops with its markers left, and the
# count decides whether the run goes on.
detailed_route -output_drc $reports/detail_route.drc.rpt -droute_time_limit $route_time_limit \
    -bottom_routing_layer $route_min_layer -top_routing_layer $route_max_layer

save_stage
