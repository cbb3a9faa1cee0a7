source [expr {[info exists ::env(EMAP_SETTINGS)] ? $::env(EMAP_SETTINGS) : "flow/settings.tcl"}]
set_thread_count $threads

set build $::env(EMAP_BUILD)
set reports $build/reports
file mkdir $reports

proc read_timing_libs {corner} {
    foreach file [kit_libs $::vt_layout $corner] {
        read_liberty $file
    }
    read_liberty $::memory_lib
}

proc read_physical_libs {} {
    read_lef $::tech_lef
    foreach vt $::vt_layout {
        read_lef [cell_lef $vt]
    }
    read_lef $::memory_lef
}

# The saved database of the stage before, with the setup corner's views.
proc load_stage {} {
    read_timing_libs $::env(SIGNOFF_CORNER)
    read_db $::env(EMAP_IN)
    set_dont_use $::dont_use
}

# A hook holds the router's own commands for one point of the flow, if it has any.
proc hook {name} {
    set file $::env(EMAP_HOOKS)/$name.tcl
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}

# The constraints of the mode that SIGNOFF_MODE names: the functional mode, which every stage
# repairs, or scan shift, which the CI check times as well.
proc read_constraints {} {
    set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
    switch -- $mode {
        func {read_sdc $::env(EMAP_FUNC_SDC)}
        shift {read_sdc $::env(EMAP_SHIFT_SDC)}
        default {error "no constraints for the mode $mode"}
    }
    source $::platform_dir/setRC.tcl

    # The clock tree is built for the capacitance that extraction gives its wires.
    set corner [sta::cmd_corner]
    set_wire_rc -clock -resistance [expr {[est::wire_clk_resistance $corner] / 1e9}] \
        -capacitance [expr {[est::wire_clk_capacitance $corner] * 1e9 * $::clock_wire_cap_scale}]

    # Stages that optimize price power by the workload.
    if {[info exists ::env(EMAP_WORKLOAD_VCD)]} {
        hook power
    }
}

proc set_routing {} {
    set_routing_layers -signal $::route_min_layer-$::route_max_layer
    foreach {layer share} $::route_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
}

proc save_stage {} {
    write_db $::env(EMAP_OUT)
}

# ROUTED STAGES
# A stage on the routes times the built tree with propagated clocks, keeps the clock nets on
# their layers, and past the tree may use SLVT cells.
proc load_routed_stage {{after_tree_cells 0}} {
    load_stage
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_routing
    if {$after_tree_cells} {
        unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
        set_dont_use $::dont_use_after_tree
    }
    lassign [clock_nets] ::clock_pin_nets ::clock_trunk_nets ::clock_leaf_nets
    hook clock_layers
}

# Timing sees the extracted wires only once the SPEF is read back.
proc extract_routes {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# A transition limit of the overlay, by its kind: data_path or clock_path.
proc overlay_limit {kind} {
    set channel [open $::env(EMAP_OVERLAY)]
    set text [read $channel]
    close $channel
    if {![regexp [format {set_max_transition -%s ([\d.]+)} $kind] $text -> limit]} {
        error "no $kind transition limit in $::env(EMAP_OVERLAY)"
    }
    return $limit
}

# Pins over their transition limits, each as its name, limit, slew and database pin. The pin
# is NULL for a port, or for a name that matches no single pin.
proc slew_violators {} {
    with_output_to_variable text {report_check_types -max_slew -violators -digits 4}
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} continue
        set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        set pin [expr {[llength $pins] == 1 ? [sta::sta_to_db_pin $pins] : "NULL"}]
        lappend found [list $name $limit $slew $pin]
    }
    return $found
}

# A new master for a routed cell. Every wire on its pins is dropped, because the router must
# join the cell's new pins.
proc resize_routed {inst master} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
}

# Legalizes the changed cells and routes their nets again, within the repair time limit. The
# router's markers go to the report named.
proc route_changes {name} {
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $::reports/$name.route.drc.rpt -droute_time_limit $::route_repair_time_limit \
        -bottom_routing_layer $::route_min_layer -top_routing_layer $::route_max_layer
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Memories by master name, each with its lane, kind and index taken from its path. The
# path may name the lane as u_lane_1 or lane[1], and the memory as u_list_mem_2, as
# u_list_mem[2] in an instance array, or as u_list_mem inside a generate block g_list[2].
proc find_memories {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::memory_master} continue
        set path [string map {\\ {}} [$inst getName]]
        if {![regexp {lane\w*?(?:_|\[)(\d+)} $path -> lane]} {
            error "no lane in the path of memory $path"
        }
        if {![regexp {(session|list)_mem(?:_(\d+)|\[(\d+)\])?} $path -> kind suffix element]} {
            error "no session or list memory in the path of $path"
        }
        set index "$suffix$element"
        if {$index eq ""} {
            set parts [split $path ./]
            set at [lsearch -regexp $parts "${kind}_mem"]
            if {$at < 1 || ![regexp {\[(\d+)\]} [lindex $parts $at-1] -> index]} {
                error "no index for memory $path"
            }
        }
        lappend found [dict create inst $inst lane $lane kind $kind index $index]
    }
    return $found
}

# Mean of the early and late clk_core arrival at a pin.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A split buffer halfway over a memory was legalized to the band's edge, which left the wire
# over the memory whole (run r37). It goes to the middle of the nearest channel beside that
# memory instead, at the same height.
proc clear_of_memories {x y} {
    set boxes [lmap memory [find_memories] { [dict get $memory inst] getBBox }]
    foreach box $boxes {
        if {$x < [um [$box xMin]] || $x > [um [$box xMax]] || $y < [um [$box yMin]] || $y > [um [$box yMax]]} continue
        set best ""
        foreach other $boxes {
            if {abs([$other yMin] - [$box yMin]) > [dbu 1.0]} continue
            foreach {left right} [list [$box xMax] [$other xMin] [$other xMax] [$box xMin]] {
                set gap [expr {[um $right] - [um $left]}]
                if {$gap <= 0 || $gap > 2 * $::channel_width} continue
                set centre [expr {([um $left] + [um $right]) / 2}]
                if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
                    set best $centre
                }
            }
        }
        if {$best ne ""} {
            return [list $best $y]
        }
    }
    return [list $x $y]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The signal inputs of a cell that passes a clock or a level on: a clock gate's clock, or
# the one input of a buffer or inverter.
proc through_input {inst} {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        return [$inst findITerm CLK]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# The port behind a pin or net, through clock gates, buffers and inverters, or the driving
# register.
proc source_of {object} {
    set net [expr {[$object getTypeName] eq "dbNet" ? $object : [$object getNet]}]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set from [driver $net]
        if {$from eq "NULL"} {
            return {}
        }
        set inst [$from getInst]
        set master [$inst getMaster]
        if {![string match ICG* [$master getName]] && ([$master isSequential] || [$master isBlock])} {
            return [list register $inst]
        }
        set iterm [through_input $inst]
        if {$iterm eq "NULL"} {
            return [list logic $inst]
        }
        set net [$iterm getNet]
    }
    return {}
}

# Clock nets found from the clock ports through buffers, inverters and gates: the net from
# the clk_core pin to the root, the trunk nets that drive only tree cells, and the leaf
# nets that reach registers or memories.
proc clock_nets {} {
    set block [ord::get_db_block]
    set pin_nets [list [[$block findBTerm clk_core] getNet]]
    set trunk {}
    set leaves {}
    set pending [list [[$block findBTerm clk_core] getNet] [[$block findBTerm clk_ahb] getNet]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                set leaf 1
            } elseif {[through_input $inst] eq $iterm} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
        if {[lsearch -exact $pin_nets $net] >= 0} continue
        if {$leaf} {
            lappend leaves $net
        } else {
            lappend trunk $net
        }
    }
    return [list $pin_nets $trunk $leaves]
}

# DRIVER SIZES
# The drive strength that a cell's name gives: BUFx12f 12, CKINVDCx5p33 5.33, ICGx4DC 4.
proc drive_of {name} {
    if {![regexp {^([A-Z]+)x(\d+)(p(\d+))?([a-zA-Z]*)_ASAP7_75t_(\w+)$} $name -> kind whole - part suffix vt]} {
        return {}
    }
    set strength [expr {$whole + ($part eq "" ? 0.0 : "0.$part")}]
    # The f variants of a buffer are the same kind; a clock gate's DC variants are not.
    set class [expr {$kind eq "BUF" ? "" : $suffix}]
    return [list $kind $class $vt $strength]
}

# The smallest stronger cell of the same kind, class and Vt whose drive covers ratio times
# the master's, else the strongest, among the cells that the session may use.
proc stronger {master ratio} {
    if {![info exists ::cell_sizes]} {
        set ::cell_sizes {}
        foreach cell [get_lib_cells *] {
            set drive [drive_of [get_name $cell]]
            if {![llength $drive] || [get_property $cell dont_use]} continue
            lassign $drive kind class vt strength
            dict lappend ::cell_sizes "$kind/$class/$vt" [list $strength [get_name $cell]]
        }
    }
    lassign [drive_of $master] kind class vt strength
    set key "$kind/$class/$vt"
    if {![dict exists $::cell_sizes $key]} {
        return {}
    }
    set choice {}
    foreach size [lsort -real -index 0 [dict get $::cell_sizes $key]] {
        lassign $size candidate name
        if {$candidate <= $strength} continue
        set choice $name
        if {$candidate >= $strength * $ratio} break
    }
    return $choice
}

# The scan-enable tree: the nets from the scan_en port through buffers and inverters.
proc enable_tree {} {
    set nets {}
    set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [through_input $inst] eq $iterm} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# Sizes the scan-enable tree alone, with the case on scan_en lifted and every other net held,
# and holds the tree as sized, since the repairs with the case set would see it as idle.
proc repair_enable_tree {} {
    set block [ord::get_db_block]
    set tree {}
    foreach net [enable_tree] {
        dict set tree [$net getName] 1
        $net setDoNotTouch 0
    }
    set held {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $tree [$net getName]] && ![$net isDoNotTouch]} {
            lappend held $net
            $net setDoNotTouch 1
        }
    }
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::scan_enable_slew_margin
    set_case_analysis 0 [get_ports scan_en]
    foreach net $held {
        $net setDoNotTouch 0
    }
    set tree [enable_tree]
    foreach net $tree {
        $net setDoNotTouch 1
    }
    puts "scan enable tree: [llength $tree] nets held as sized"
}
