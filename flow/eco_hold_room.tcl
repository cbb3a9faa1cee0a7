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
while {[gets $ends line] >= 0} {
    lassign $line name hold
    set pins [get_pins -quiet $name]
    if {![llength $pins]} continue
    puts $out [list $name $hold [format %.1f [get_property $pins slack_max]]]
}
close $ends
close $out
