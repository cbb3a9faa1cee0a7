source flow/common.tcl
load_stage
read_constraints
set_routing

# GLOBAL PLACEMENT
# Scan inputs are still open, so the chains do not pull flops together.
global_placement -timing_driven {*}$place_options -density $place_density -random_seed $place_seed

save_stage
