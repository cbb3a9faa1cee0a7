source flow/common.tcl
load_routed_stage 1

set clock_net_names {}
foreach net [concat $clock_trunk_nets $clock_leaf_nets] {
    dict set clock_net_names [$net getName] 1
}

# CLOCK DRIVERS ON THE ROUTES
# The memory branches load the trunk nets that feed them after the tree is built, and a few
# gated trunks come out of extraction over the 60 ps limit, though the tree aimed below it.
# Sized in the tree stage, the same drivers moved the placement and routing of everything
# after it. Here the driver of each clock net over clock_slew_aim of the limit takes a
# stronger cell of its own kind and Vt on the routed design. A larger driver loads the net
# before it, so each round extracts again.
#
# WIRE-LIMITED CLOCK NETS
# A net whose driver is already the strongest of its kind can still be over the limit itself,
# because the slew grows along a long wire: the root of a gated trunk drives buffers spread
# across the lane's band, and its far pins read over 60 ps while its own output reads under
# 40. Such a net, and only such a net, is split: a tree buffer halfway between the driver and
# its pins over the aim on the side of its worst pin takes those pins. The split puts the
# buffer's delay into those branches' arrival, so the hold ECO that follows sees it, and a
# net between the aim and the limit keeps its arrival and stays as it is. Each net is split
# once.
set clock_limit [overlay_limit clock_path]
set aim [expr {$clock_limit * $clock_slew_aim}]
set split_cell [lindex $clock_buffers end]
set log [open $reports/route_clock.cells.txt w]
set split {}
for {set round 1} {1} {incr round} {
    extract_routes $reports/route_clock.SS.spef

    set_max_transition -clock_path $aim [all_clocks]
    set drivers {}
    set over_aim {}
    foreach violator [slew_violators] {
        lassign $violator name limit slew pin
        if {$pin eq "NULL" || [$pin getNet] eq "NULL" || ![dict exists $clock_net_names [[$pin getNet] getName]]} continue
        set from [driver [$pin getNet]]
        if {$from eq "NULL"} continue
        set inst [$from getInst]
        set net_name [[$pin getNet] getName]
        if {[$pin isInputSignal]} {
            dict lappend over_aim $net_name [list $name $pin]
        }
        set ratio [expr {$slew / $aim}]
        if {![dict exists $drivers $inst] || $ratio > [lindex [dict get $drivers $inst] 0]} {
            dict set drivers $inst [list $ratio $slew $net_name $pin]
        }
    }
    set_max_transition -clock_path $clock_limit [all_clocks]
    puts $log [format "round %d: %d clock nets over %.1f ps at SS" $round [dict size $drivers] $aim]
    if {![dict size $drivers] || $round > $clock_sizing_rounds} break

    set changed 0
    global_route -start_incremental
    dict for {inst entry} $drivers {
        lassign $entry ratio slew net_name worst
        set master [[$inst getMaster] getName]
        set choice [stronger $master $ratio]
        if {$choice ne ""} {
            resize_routed $inst $choice
            incr changed
            puts $log [format "  %-40s %-26s to %-26s %.1f ps on %s" [$inst getName] $master $choice $slew $net_name]
            continue
        }
        if {$slew <= $clock_limit || [dict exists $split $net_name] || ![$worst isInputSignal]} {
            puts $log [format "  %-40s %-26s %.1f ps on %s, no stronger cell" [$inst getName] $master $slew $net_name]
            continue
        }

        # SPLIT: the pins over the aim on the worst pin's side of the driver.
        lassign [center $inst] x0 y0
        lassign [center [$worst getInst]] xw yw
        set far {}
        set sum_x 0.0
        set sum_y 0.0
        foreach entry [dict get $over_aim $net_name] {
            lassign $entry name pin
            lassign [center [$pin getInst]] x y
            if {($x - $x0) * ($xw - $x0) + ($y - $y0) * ($yw - $y0) <= 0} continue
            lappend far [get_pins [string map {[ \\[ ] \\]} $name]]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        if {![llength $far]} {
            puts $log [format "  %-40s %-26s %.1f ps on %s, no stronger cell and no pin beyond the driver" [$inst getName] $master $slew $net_name]
            continue
        }
        set x [expr {($x0 + $sum_x / [llength $far]) / 2}]
        set y [expr {($y0 + $sum_y / [llength $far]) / 2}]
        lassign [clear_of_memories $x $y] x y
        set net [$worst getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set cell [insert_buffer -buffer_cell $split_cell -load_pins $far \
            -location [list $x $y] -buffer_name clock_split -net_name clock_split_net]
        dict set split $net_name 1
        dict set clock_net_names [[[$cell findITerm Y] getNet] getName] 1
        incr changed
        puts $log [format "  %-40s %-26s %.1f ps on %s, no stronger cell: %s splits it at (%.1f, %.1f) for %d pins" \
            [$inst getName] $master $slew $net_name [$cell getName] $x $y [llength $far]]
    }
    if {!$changed} break
    route_changes route_clock
}
foreach violator [slew_violators] {
    lassign $violator name limit slew pin
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [dict exists $clock_net_names [[$pin getNet] getName]]} {
        puts $log [format "left over the %.1f ps limit: %s %.1f ps" $limit $name $slew]
    }
}
close $log

# PORT REGISTER GATES ON THE ROUTES
# The port budgets count from the mean clock arrival at all registers, and each register on
# a port path must stand within 5% of the period of that mean. The tree builder balances a
# gate's own subtree against the free branches only coarsely, and the memory branches load
# the trunk nets above some gates after the tree is built: in r14 the output registers of
# lane 1, all behind one gate, arrived 33 ps after the mean at SS, the latest 36.3 ps, and
# that gate was an RVT cell where lane 0's is LVT. Moving the gate to another trunk net, or
# the buffer before it along its wire, did not bring them nearer (r16). So a gate whose
# port registers arrive more than port_gate_tolerance after the mean here takes, with every
# tree buffer below it, the fastest threshold voltage of its own cell. The flavours share
# their layout, so no wire changes; the hold ECO that follows sees the registers' new
# arrival.
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set from [driver $net]
        if {$from eq "NULL"} break
        set source [$from getInst]
        if {[string match ICG* [[$source getMaster] getName]]} {
            return $source
        }
        set iterm [through_input $source]
        if {$iterm eq "NULL"} break
        set net [$iterm getNet]
    }
    return ""
}

proc port_gate_groups {} {
    set block [ord::get_db_block]
    set ends [concat \
        [get_fanout -from [get_ports {hin_valid[*] hin_data[*]}] -endpoints_only -flat] \
        [get_fanin -to [get_ports {hout_valid[*] hout_data[*] hout_cmd[*] core_ready}] -startpoints_only -flat]]
    set groups {}
    foreach cell [get_cells -of_objects $ends] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
        set gate [gate_of $inst]
        if {$gate eq ""} continue
        dict set groups $gate $inst 1
    }
    return $groups
}

proc group_arrival {insts} {
    set times {}
    foreach inst $insts {
        set time [clock_arrival [get_pins "[$inst getName]/CLK"]]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc report_port_gates {log title gates} {
    set mean [mean_clock_arrival clk_core]
    puts $log [format "%s: register mean %.1f ps" $title $mean]
    set offsets {}
    dict for {gate members} $gates {
        set offset [expr {[group_arrival [dict keys $members]] - $mean}]
        dict set offsets $gate $offset
        puts $log [format "  %-45s %4d port registers, %+.1f ps from the mean" [$gate getName] [dict size $members] $offset]
    }
    return $offsets
}

# The gate and the tree buffers below it, down to the registers.
proc gate_tree {gate} {
    set found [list $gate]
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni [concat $::clock_buffers $::clock_root_cell]} continue
            lappend found $inst
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
    return $found
}

set port_log [open $reports/route_clock.port_gates.txt w]
set gates [port_gate_groups]
set offsets [report_port_gates $port_log "before" $gates]
set swapped 0
dict for {gate offset} $offsets {
    if {$offset <= $port_gate_tolerance} continue
    foreach inst [gate_tree $gate] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt] || $vt eq "SL"} continue
        set fast [[ord::get_db] findMaster ${stem}SL]
        if {$fast eq "NULL"} continue
        $inst swapMaster $fast
        incr swapped
        puts $port_log [format "  %-45s %-26s to %s" [$inst getName] $master ${stem}SL]
    }
}
if {$swapped} {
    report_port_gates $port_log "after" $gates
}
close $port_log

# ROUTED TIMING AT SS
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/route_clock.SS.electrical.txt
report_worst_slack -max -digits 1 > $reports/route_clock.SS.slack.txt
report_worst_slack -min -digits 1 >> $reports/route_clock.SS.slack.txt

save_stage
