source flow/common.tcl
load_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_after_tree

# CLOCK ROUTING LAYERS
lassign [clock_nets] clock_pin_nets clock_trunk_nets clock_leaf_nets
hook clock_layers
set clock_net_names {}
foreach net [concat $clock_trunk_nets $clock_leaf_nets] {
    dict set clock_net_names [$net getName] 1
}

# CLOCK DRIVERS ON THE ROUTES
# The memory branches load the trunk nets that feed them after the tree is built, and a few
# gated trunks come out of extraction over the 60 ps limit, though the tree aimed below it.
# Sized in the tree stage, the same drivers moved the placement and routing of everything
# after it. Here the driver of each clock net over clock_slew_aim of the limit takes a
# stronger cell of its own kind and Vt on the routed design, and no cell is added to a clock
# net. A larger driver loads the net before it, so each round extracts again.
set overlay [open $::env(EMAP_OVERLAY) r]
if {![regexp {set_max_transition -clock_path ([\d.]+)} [read $overlay] -> clock_limit]} {
    error "no clock transition limit in the overlay"
}
close $overlay
set aim [expr {$clock_limit * $clock_slew_aim}]
set block [ord::get_db_block]
set log [open $reports/route_clock.cells.txt w]
for {set round 1} {1} {incr round} {
    set spef $reports/route_clock.SS.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef

    set_max_transition -clock_path $aim [all_clocks]
    with_output_to_variable text {report_check_types -max_slew -violators -digits 4}
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} continue
        set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pins] != 1} continue
        set pin [sta::sta_to_db_pin $pins]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL" || ![dict exists $clock_net_names [[$pin getNet] getName]]} continue
        set from [driver [$pin getNet]]
        if {$from eq "NULL"} continue
        set inst [$from getInst]
        set ratio [expr {$slew / $aim}]
        if {![dict exists $drivers $inst] || $ratio > [lindex [dict get $drivers $inst] 0]} {
            dict set drivers $inst [list $ratio $slew [[$pin getNet] getName]]
        }
    }
    set_max_transition -clock_path $clock_limit [all_clocks]
    puts $log [format "round %d: %d clock nets over %.1f ps at SS" $round [dict size $drivers] $aim]
    if {![dict size $drivers] || $round > $clock_sizing_rounds} break

    set changed 0
    global_route -start_incremental
    dict for {inst entry} $drivers {
        lassign $entry ratio slew net_name
        set master [[$inst getMaster] getName]
        set choice [stronger $master $ratio]
        if {$choice eq ""} {
            puts $log [format "  %-40s %-26s %.1f ps on %s, no stronger cell" [$inst getName] $master $slew $net_name]
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $choice]
        incr changed
        puts $log [format "  %-40s %-26s to %-26s %.1f ps on %s" [$inst getName] $master $choice $slew $net_name]
    }
    if {!$changed} break
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/route_clock.route.drc.rpt -droute_time_limit $route_repair_time_limit \
        -bottom_routing_layer $route_min_layer -top_routing_layer $route_max_layer
}
close $log

# ROUTED TIMING AT SS
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/route_clock.SS.electrical.txt
report_worst_slack -max -digits 1 > $reports/route_clock.SS.slack.txt
report_worst_slack -min -digits 1 >> $reports/route_clock.SS.slack.txt

save_stage
