source flow/common.tcl
load_stage
read_constraints
set_routing_layers -signal $route_min_layer-$route_max_layer

# PORT BUFFERS AND ELECTRICAL REPAIR
# Every switching port gets its own buffer, and long nets are buffered to the overlay's
# transition limits.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design

# SETUP REPAIR
# The electrical repair strings buffers along wide select nets without regard to time, so
# setup is repaired once here, on ideal clocks, before the cells are legalised.
repair_timing -setup

# Setup repair rebuilds and resizes logic, so the limits are repaired once more after it.
repair_design

save_stage
