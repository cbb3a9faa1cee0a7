source flow/common.tcl
load_routed_stage 1

# Clock nets stay with the tree, whose own transition aim leaves room for extraction: a
# buffer or a larger cell on one would move its branch's arrival and the hold that it sets.
set clock_net_names {}
foreach net [concat $clock_pin_nets $clock_trunk_nets $clock_leaf_nets] {
    dict set clock_net_names [$net getName] 1
}

# TRANSITION ECO ON THE ROUTES
# Sign-off holds every pin to the transition limits at every corner and in both modes,
# constant or not, so the case on scan_en is lifted here. The repairs before this stage
# see the scan-enable tree as constant and leave it weak, and the routed wires come out
# slower than their estimates. The pins over the limit at SS sit mostly on nets whose
# driver is too weak for its load: the driver's own output slew is near the worst pin's.
# Each such driver takes the smallest cell of its own kind and threshold voltage whose
# drive covers the worst pin's slew over the aim, so that no cell is added, and the
# design's function and its Vt mix stay as they were.
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# Reports are named by the stage: eco_slew, or eco_slew_last behind the hold ECO.
set report_name [regsub {^[0-9_]+} [file rootname [file tail $::env(EMAP_OUT)]] {}]

# The data limit is lowered to the flag share for the search alone, and each driver is still
# sized against the full limit times the aim.
set data_limit [overlay_limit data_path]
set_max_transition [expr {$data_limit * $eco_slew_flag}] [current_design]
set_max_transition -data_path [expr {$data_limit * $eco_slew_flag}] [all_clocks]

set log [open $reports/$report_name.cells.txt w]
set split {}
for {set round 1} {1} {incr round} {
    extract_routes $reports/$report_name.SS.spef

    # The pins over their limits, by the net that drives them.
    set over 0
    set nets {}
    set loads {}
    foreach violator [slew_violators] {
        lassign $violator name limit slew pin
        incr over
        if {$pin eq "NULL"} {
            puts $log "  port    $name [format %.1f $slew] ps, left"
            continue
        }
        set net [$pin getNet]
        set key [$net getName]
        if {[dict exists $clock_net_names $key]} {
            puts $log [format "  clock   %s %.1f ps on %s, left to the tree" $name $slew $key]
            continue
        }
        set full [expr {abs($limit - $data_limit * $eco_slew_flag) < 0.01 ? $data_limit : $limit}]
        set ratio [expr {$slew / ($full * $eco_slew_aim)}]
        if {![dict exists $nets $key] || $ratio > [dict get $nets $key]} {
            dict set nets $key $ratio
        }
        if {[$pin isInputSignal]} {
            dict lappend loads $key $name
        }
    }
    puts $log [format "round %d: %d pins over their search limits at SS on %d nets" $round $over [dict size $nets]]
    if {!$over || $round > $eco_slew_rounds} break

    # STRONGER DRIVERS
    set changed 0
    global_route -start_incremental
    dict for {key ratio} $nets {
        set net [$block findNet $key]
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            puts $log "  no driver on $key, left"
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set choice [stronger $master $ratio]
        if {$choice eq ""} {
            # WIRE-LIMITED NETS
            # A driver at its strongest kind still too slow drives a long wire. A buffer
            # halfway between it and the pins over the limit takes those pins, so that each
            # half of the wire carries about a quarter of the whole wire's delay.
            if {[dict exists $split $key] || ![dict exists $loads $key]} {
                puts $log [format "  %-40s %-26s needs %.2f times its drive and has no stronger cell, left" [$inst getName] $master $ratio]
                continue
            }
            regexp {_ASAP7_75t_(\w+)$} $master -> vt
            set far [dict get $loads $key]
            set sum_x 0.0
            set sum_y 0.0
            foreach name $far {
                lassign [center [[sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $name]]] getInst]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            lassign [center $inst] x y
            set x [expr {($x + $sum_x / [llength $far]) / 2}]
            set y [expr {($y + $sum_y / [llength $far]) / 2}]
            lassign [clear_of_memories $x $y] x y
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            # The scan-enable tree is held as sized from placement, and a split here adds to it.
            $net setDoNotTouch 0
            set cell [insert_buffer -buffer_cell ${eco_slew_split_cell}_ASAP7_75t_$vt -load_pins [get_pins $far] \
                -location [list $x $y] -buffer_name slew_eco -net_name slew_eco_net]
            dict set split $key 1
            incr changed
            puts $log [format "  %-40s %-26s splits %s at (%.1f, %.1f) for %d pins, %.2f times over the aim" \
                [$cell getName] [[$cell getMaster] getName] $key $x $y [llength $far] $ratio]
            continue
        }
        resize_routed $inst $choice
        incr changed
        puts $log [format "  %-40s %-26s to %-26s for %.2f times its drive on %s" [$inst getName] $master $choice $ratio $key]
    }
    if {!$changed} break
    route_changes $report_name
}
close $log

# ROUTED TIMING AT SS, the case on scan_en set again as the mode has it, at the full limits.
set_case_analysis 0 [get_ports scan_en]
set_max_transition $data_limit [current_design]
set_max_transition -data_path $data_limit [all_clocks]
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/$report_name.SS.electrical.txt
report_worst_slack -max -digits 1 > $reports/$report_name.SS.slack.txt
report_worst_slack -min -digits 1 >> $reports/$report_name.SS.slack.txt
report_tns -digits 1 >> $reports/$report_name.SS.slack.txt

save_stage
