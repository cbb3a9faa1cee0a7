source flow/kit.tcl

# FLOORPLAN
set target_utilization 0.66
set aspect_ratio 1.5

# Core and die outline, fixed at RTL freeze from the scan-inserted netlist of commit 51e5d5e
# at 66% utilization. An empty list takes the outline from the netlist.
set frozen_outline {220.158 330.210}
# The core is set in from the die by whole rows at north and south, so that the rails, the
# straps' ends and the first and last rows' cell layers, which reach up to 23 nm past the
# core's edge, stay inside the die. Rows and tracks keep their pattern from the die's origin.
set core_inset_rows 1
set row_height 0.27
set site_width 0.054
set channel_width 8.0
set west_strip_share 30.0
set east_strip_share 17.0
set mouth_depth 8.0
set east_middle_density 50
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
set pin_hor_layers {M4 M6}
set header_pin_span 44.0
# The east pins spread past the lane's band into the east strip, whose routes above and
# below the band stay free. At the band's own height the wires into the pins left the
# router's worst crowding at the east edge and failed detailed routing (run r37).
set header_out_pin_span 80.0
set pin_ver_layers M5
set clock_pin_layer M7

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set m8_strap {width 2.0 spacing 1.0 pitch 6.0 offset 1.0}
# M9 takes at most 2 um of width (rule M9.W.5), so a pad lands on several straps.
set m9_strap {width 2.0 spacing 1.0 pitch 6.0 offset 1.0}
set source_pad 16.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# IR ESTIMATE
# Sign-off reads the drop at the typical corner, whose supply is 0.70 V.
set power_total_mw 250.0
set power_memory_mw 2.5
set source_pitch 50.0
set ir_supply_volts 0.70
set ir_ohms {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}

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
# The tree is sized once on legal places, with a margin for the routes' extracted wires.
set scan_enable_slew_margin 30

# WIRE ESTIMATE
# On the routed design of run r11, extraction gave 1.36 times the wire capacitance that the
# kit's placement estimate gives on the clock trunk, and 1.44 times on data nets: the wires
# run beside the straps and each other. The clock's estimate is raised to match, so that the
# tree is built for the wires that it gets. Raised on the data nets too, the repairs added
# 9,000 more buffers and detailed routing did not converge (run r12).
set clock_wire_cap_scale 1.36

# PLACEMENT
set place_density 0.72
set place_seed 1
set signal_layers M1-M7
set route_min_layer M2
set route_max_layer M7

# Share of each layer's tracks that global routing leaves to pin access, vias and the
# straps, so that its estimate matches what detailed routing can fill. The placer reads
# them too, so they are set from global placement on.
set route_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2 M7 0.2}

# The placer swells cells where the global routes crowd. It does no buffering of its own,
# because buffers put in halfway through spreading are kept (43,000 on 79,000 cells in one
# run), and the repair after placement buffers the final wires instead.
set place_options {-routability_driven -keep_resize_below_overflow 0}
set slew_margin 15
# Nets longer than this are buffered by placement before routing, because the router's
# extracted wires on a long net come out slower than the placement's estimate. Below about
# 170 um a repeater costs more delay than it saves.
set max_wire_length 160
set port_buffer BUFx2_ASAP7_75t_L
set port_region_margin 2.0
set port_region_density 0.5
set delay_column_density 0.65
set delay_column_inset 4.0
set candidate_width 10.0
set candidate_density 0.6
set candidate_reserve 8.0

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_cell BUFx24_ASAP7_75t_L
set clock_root_offset 4.0
set clock_cluster_size 24
set clock_cluster_diameter 20.0
set clock_max_skew 30
set memory_branch_cell BUFx8_ASAP7_75t_L
set memory_early_offset 115.0
set memory_branch_delay 30.0
set memory_branch_reach 60.0
set clock_pin_access 2.0
# Each memory's lead at FF must leave every input of it this much hold slack.
set memory_hold_margin 10.0
# A clock gate whose port registers arrive more than this after the register mean on the
# routes, in ps, takes the fastest threshold voltage for itself and the tree below it.
set port_gate_tolerance 10.0

# SCAN FLOP SIZES
# The scan flops come in by the swap, so synthesis never sizes them. The repairs may size
# them to SDFHx2 and SDFHx3, whose clock pins load the tree as SDFHx1's do (0.45 against
# 0.46 fF) and which are one and two sites wider: SDFHx2 drives 1.5 times and SDFHx3 twice
# what SDFHx1 drives, for less area than SDFHx1 and a repair buffer. SDFHx4 stays out: its
# clock pin is 0.60 fF and it is six sites wider, and with it free the repairs took 9,041
# flops to it and the tree's wire grew by 70% (run r12, trial D).
set dont_use [concat [lsearch -all -inline -not -exact $dont_use SDF*] {SDFL* SDFHx4_*}]

# REPAIR BEHIND THE TREE
set dont_use_after_tree [lsearch -all -inline -not -exact $dont_use *_ASAP7_75t_SL]
set setup_margin 5
set hold_margin 5
set hold_buffer_percent 7

# HOLD ECO ON THE ROUTES
# A BUFx2 in RVT, as the hold repair uses, gives 10 to 12 ps at FF. The setup cost of each
# cell is set well above its delay at SS, because the room is judged before the cell and its
# stub exist.
set eco_hold_cell BUFx2_ASAP7_75t_R
set eco_hold_setup_cost 30.0
set eco_hold_rounds 3
# Setup room is also found for endpoints up to this far above the margin, because the cells
# of the first round move their neighbours and reroute their clocks: in run r37, 18 of the 22
# endpoints under the margin in the second round had been above it at the start.
set eco_hold_watch 10.0

# CLOCK DRIVERS ON THE ROUTES
# The drivers of clock nets over this share of the clock limit on the extracted routes are
# sized up, so that sign-off's own extraction keeps some room.
set clock_slew_aim 0.85
set clock_sizing_rounds 3

# TRANSITION ECO ON THE ROUTES
# A driver is sized for its worst pin to reach this share of the limit, since a resized
# cell's neighbours move and its routes change.
set eco_slew_aim 0.85
# Pins within this share of the data limit by the flow's extraction are taken too, because
# sign-off's own extraction reads a little slower: a pin at 80.1 ps there read under 80 here.
set eco_slew_flag 0.95
# In run r37 the fifth round still found two long nets between the lanes over the limit,
# one with a stronger cell left and one to split.
set eco_slew_rounds 6
set eco_slew_split_cell BUFx8

# ROUTING AND FILL
set route_time_limit 780
set route_repair_rounds 3
set route_repair_time_limit 600

# Fillers of every flavour, because the filler placer matches each gap to its neighbours' implant.
set fill_cells {
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
