source flow/common.tcl
load_stage
read_constraints
set_routing

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]

# PLACEMENT REGIONS
# The regions have done their work in global placement. They go now, so that tree, repair
# and hold cells can stand beside the registers that they serve.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# MEMORY CLOCK PINS
# The memories leave the register tree. They hang on a branch of their own after it is
# built, so that they are clocked early against the registers.
set memory_pins {}
foreach memory [find_memories] {
    set iterm [[dict get $memory inst] findITerm clk]
    lappend memory_pins $iterm
    $iterm disconnect
}

# REGISTER TREES
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_cell \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew

# CORE CLOCK ROOT
# The root buffer stands in lane 1's band straight north of the clk_core pin, which enters
# under row S, so the net from the pin crosses the row on M7 alone.
set memory_top 0.0
foreach memory [find_memories] {
    set box [[dict get $memory inst] getBBox]
    if {[um [$box yMin]] < $height / 3} {
        set memory_top [expr {max($memory_top, [um [$box yMax]])}]
    }
}
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([um [$pin_box xMin]] + [um [$pin_box xMax]]) / 2}]
set root_y [expr {$memory_top + $memory_halo + $clock_root_offset}]
set root [insert_buffer -net clk_core -buffer_cell $clock_root_cell -location [list $root_x $root_y] \
    -buffer_name clk_core_root -net_name clk_core_root]
set root_net [[$root findITerm Y] getNet]

# MEMORY BRANCH
# Each memory gets a buffer of its own in its lane's band, beside its clock pin, so that the
# leaf net is a short stub and the branches' delays stay close. Each buffer is fed from the
# register tree's net whose arrival is nearest the memories' aim: the register mean less
# the early offset less the buffer's own delay. The tree cells beyond the root are found
# through buffers only, because the memories must never hang behind a gate.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_mean [mean_clock_arrival clk_core]

set taps {}
set pending [list $root_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set from [driver $net]
    if {$from ne "NULL"} {
        set arrival [clock_arrival [get_pins -of_objects [get_cells [[$from getInst] getName]] -filter "direction == output"]]
        if {$arrival ne ""} {
            lappend taps [list $net $arrival [center [$from getInst]]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni [concat $clock_buffers $clock_root_cell]} continue
        lappend pending [[$inst findITerm Y] getNet]
    }
}

set groups {}
foreach iterm $memory_pins {
    set inst [$iterm getInst]
    lassign [center $inst] x y
    set box [$inst getBBox]
    set pin [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    set pin_y [expr {[um [$box yMin]] + ([$inst getOrient] in {MX R180} ? [um [$box dy]] - [um [$pin yMax]] : [um [$pin yMin]])}]
    set band [expr {$pin_y > $height / 2 ? 0 : 1}]
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set x [expr {$pins_east ? [um [$box xMax]] - $clock_pin_access : [um [$box xMin]] + $clock_pin_access}]
    dict lappend groups $band,[dict size $groups] [list $iterm $x $pin_y]
}

# The nearest tap in time among those within reach, else the nearest in time. A late tap
# counts three times its miss, because a memory clocked late loses its hold margin at FF,
# while one clocked early only gives up some setup slack on its inputs.
proc pick_tap {aim x y} {
    set best {}
    foreach tap $::taps {
        lassign $tap net arrival place
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        set miss [expr {$arrival > $aim ? 3.0 * ($arrival - $aim) : $aim - $arrival}]
        set cost [expr {$miss + ($distance > $::memory_branch_reach ? 1000.0 : 0.0)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $net $arrival $distance]
        }
    }
    return [lrange $best 1 end]
}

# Each branch is hung where the estimate of its own delay puts it, and then hung again
# with the delay that it shows there.
set buffer_master [$db findMaster $memory_branch_cell]
set branches {}
dict for {key members} $groups {
    lassign [split $key ,] band part
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] + ($band == 0 ? -$memory_halo : $memory_halo)}]
    set name "clk_core_memory_${band}_$part"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach member $members {
        [lindex $member 0] connect $net
    }
    lassign [pick_tap [expr {$register_mean - $memory_early_offset - $memory_branch_delay}] $x $y] tap_net
    [$buffer findITerm A] connect $tap_net
    dict set branches $name [list $buffer $x $y [lmap member $members { lindex $member 0 }]]
}
global_connect
estimate_parasitics -placement

set branch_report [open $reports/cts.memory_branch.txt w]
puts $branch_report [format "register mean %.1f ps, memories aimed %.1f ps earlier" $register_mean $memory_early_offset]
dict for {name branch} $branches {
    lassign $branch buffer x y pins
    set input [[$buffer findITerm A] getNet]
    set start [clock_arrival [get_pins $name/A]]
    set latest 0.0
    foreach iterm $pins {
        set latest [expr {max($latest, [clock_arrival [get_pins "[[$iterm getInst] getName]/clk"]])}]
    }
    set delay [expr {$latest - $start}]
    lassign [pick_tap [expr {$register_mean - $memory_early_offset - $delay}] $x $y] tap_net tap_arrival tap_distance
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap_net
    puts $branch_report [format "%-22s %2d memories, %.1f ps of its own, fed from %s at %.1f ps, %.0f um away" \
        $name [llength $pins] $delay [$tap_net getName] $tap_arrival $tap_distance]
}
estimate_parasitics -placement
foreach iterm $memory_pins {
    set pin [get_pins "[[$iterm getInst] getName]/clk"]
    puts $branch_report [format "%-60s %8.1f ps" [[$iterm getInst] getName] [clock_arrival $pin]]
}
close $branch_report

# CLOCK ROUTING LAYERS
lassign [clock_nets] clock_pin_nets clock_trunk_nets clock_leaf_nets
hook clock_layers

detailed_placement
check_placement

# TREE REPORT
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts.skew.txt
puts [format "clock nets: %d trunk, %d leaf, %d from the pins" [llength $clock_trunk_nets] [llength $clock_leaf_nets] [llength $clock_pin_nets]]

save_stage
