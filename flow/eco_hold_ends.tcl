source flow/common.tcl
load_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FF HOLD ON THE ROUTED WIRES
extract_routes $reports/eco_hold.ends.spef

# ENDPOINTS NEAR THE HOLD MARGIN
set out [open $::env(EMAP_OUT) w]
foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold_margin + $eco_hold_watch}] -group_path_count 100000 -endpoint_path_count 1] {
    puts $out [list [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]]
}
close $out
