source flow/common.tcl
load_stage
read_constraints
set_routing

# PORT BUFFERS AND ELECTRICAL REPAIR
# Every switching port gets its own buffer, and long nets are buffered to the overlay's
# transition limits. A margin is kept, because the global routes run longer than the
# placement's estimate and buffers added on the routes crowd them further.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design -slew_margin $slew_margin

# SETUP REPAIR
# The electrical repair strings buffers along wide select nets without regard to time, so
# setup is repaired once here, on ideal clocks, before the cells are legalised.
repair_timing -setup

# Setup repair rebuilds and resizes logic, so the limits are repaired once more after it.
repair_design -slew_margin $slew_margin

save_stage
