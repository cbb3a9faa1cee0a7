source flow/kit.tcl

# FLOORPLAN
set target_utilization 0.66
set aspect_ratio 1.5
set row_height 0.27
set site_width 0.054
set channel_width 8.0
set west_strip_share 30.0
set east_strip_share 17.0
set mouth_depth 4.0
set memory_halo 2.0
set min_band_height 20.0
set macro_x_grid 0.432

# Orientation by row and by the memory's place in its pair (west, east). Each memory
# turns its clock end, the top in R0, to its own lane's band.
set row_orient {
    north  {R180 MX}
    middle {MY MX}
    south  {MY R0}
}

# PINS
set pin_hor_layers M4
set pin_ver_layers M5
set clock_pin_layer M7

# POWER GRID
set supply_volts 0.63
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 5.4 offset 2.0}
set m8_strap {width 2.0 spacing 0.5 pitch 5.0 offset 1.0}
set m9_strap {width 2.0 spacing 0.5 pitch 5.0 offset 1.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# IR ESTIMATE
set power_total_mw 250.0
set power_memory_mw 2.5
set source_pitch 50.0
set source_size 20.0

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 14.0

# SCAN
set scan_chains 16
set scan_fabric_chain 15
set scan_strip 10.0
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set scan_enable_fanout 24

# PLACEMENT
set place_density 0.72
set place_seed 1
set signal_layers M1-M7
set route_min_layer M2
set route_max_layer M7
set port_buffer BUFx2_ASAP7_75t_L
