# The router's own repair on the routed design. It extracts, sizes and buffers, routes
# again and takes back a round that loses. A round's routing stays within the time limit.
repair_routed_timing -rounds $::route_repair_rounds -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -hold_args [list -max_buffer_percent $::hold_buffer_percent] \
    -route_args [list -droute_time_limit $::route_repair_time_limit]

# The router's markers on the repaired routes, counted afresh.
detailed_route -check_only -output_drc $::reports/route_repair.$::corner.drc.rpt
