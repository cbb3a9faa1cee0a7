source flow/common.tcl
load_routed_stage

# SETUP ROOM AT SS
# An endpoint takes another hold cell only while its SS setup slack covers the margin and
# eco_hold_setup_cost for every cell that it has, counting the new one.
set room {}
set slow {}
set channel [open $::env(EMAP_ROOM) r]
while {[gets $channel line] >= 0} {
    lassign $line name hold setup corner
    dict set room $name [expr {int(($setup - $setup_margin) / $eco_hold_setup_cost)}]
    if {$corner eq "SS"} {
        dict set slow $name $hold
    }
}
close $channel

set log [open $reports/eco_hold.cells.txt w]
set added {}
for {set round 1} {1} {incr round} {

    # FF HOLD ON THE ROUTED WIRES
    extract_routes $reports/eco_hold.FF.spef

    set pins {}
    set left {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
        if {[dict exists $room $name] && $count < [dict get $room $name]} {
            lappend pins [list $name $slack]
        } else {
            lappend left [list $name $slack]
        }
    }
    puts $log [format "round %d: %d endpoints under %.1f ps, %d without known setup room at SS" \
        $round [expr {[llength $pins] + [llength $left]}] $hold_margin [llength $left]]

    # The endpoints under the margin at SS take their one cell in the first round.
    if {$round == 1} {
        dict for {name slack} $slow {
            if {[dict get $room $name] > 0 && [lsearch -exact -index 0 $pins $name] < 0} {
                lappend pins [list $name $slack]
                puts $log [format "  at SS   %-70s %6.1f ps" $name $slack]
            }
        }
    }
    foreach end $left {
        puts $log [format "  left    %-70s %6.1f ps" {*}$end]
    }
    if {![llength $pins] || $round > $eco_hold_rounds} break

    # HOLD CELLS BEFORE THE ENDPOINTS
    # Each cell stands at its endpoint, so the new stub is short and the old net keeps its
    # length. The old net's wires are dropped, because the router must join the new cell.
    global_route -start_incremental
    foreach end $pins {
        lassign $end name slack
        set pin [get_pins $name]
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set wire [[[sta::sta_to_db_pin $pin] getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set cell [insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -location [center $inst] \
            -buffer_name hold_eco -net_name hold_eco_net]
        dict incr added $name
        puts $log [format "  %-10s %-70s %6.1f ps" [$cell getName] $name $slack]
    }
    route_changes eco_hold
}
close $log

# ROUTED TIMING AT FF
report_worst_slack -max -digits 1 > $reports/eco_hold.FF.slack.txt
report_worst_slack -min -digits 1 >> $reports/eco_hold.FF.slack.txt
report_tns -min -digits 1 >> $reports/eco_hold.FF.slack.txt

# The router's markers on the whole design, counted afresh.
hook eco_hold

save_stage
