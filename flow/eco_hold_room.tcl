source flow/common.tcl
load_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# SS SETUP ON THE ROUTED WIRES
extract_routes $reports/eco_hold.room.spef

# SETUP SLACK AT EACH FF HOLD ENDPOINT
# Output ports are left out, because a hold cell goes before a cell pin.
set ends [open $::env(EMAP_ENDS) r]
set out [open $::env(EMAP_OUT) w]
set listed {}
while {[gets $ends line] >= 0} {
    lassign $line name hold
    set pins [get_pins -quiet $name]
    if {![llength $pins]} continue
    puts $out [list $name $hold [format %.1f [get_property $pins slack_max]]]
    dict set listed $name 1
}
close $ends

# SS HOLD UNDER THE MARGIN
# The transition ECO's stronger drivers can take hold at SS under the margin where memory
# outputs reach registers (run r37). Such an endpoint gets one cell, placed in the FF
# session, which cannot see SS hold.
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[dict exists $listed $name] || [get_property $pin direction] ne "input"} continue
    puts $out [list $name [format %.1f [get_property $path slack]] [format %.1f [get_property $pin slack_max]] SS]
}
close $out
