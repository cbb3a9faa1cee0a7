source flow/common.tcl
load_stage

# TAPS
# Taps stand in every row piece at a pitch that keeps each cell within the kit's reach of
# one along both wells. The floorplan already dropped the pieces too short to take one.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $memory_halo -halo_width_y $memory_halo -row_min_width $row_min_width
global_connect

save_stage
