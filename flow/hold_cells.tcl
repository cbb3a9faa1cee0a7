source flow/common.tcl
load_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Parasitics from the placement, the global routes or an extracted SPEF file.
set parasitics $::env(EMAP_PARASITICS)
if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
} else {
    read_spef $parasitics
}

set block [ord::get_db_block]
set corner $::env(SIGNOFF_CORNER)

proc area {inst} {
    set master [$inst getMaster]
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc pin_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    if {[get_property [$pin instance] is_macro]} {
        return memory
    }
    return [get_name [$pin port]]
}

# CLOCK GATE OF A FLOP
proc clock_gate_of {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        return none
    }
    set net [$clock getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set from [driver $net]
        if {$from eq "NULL"} break
        set source [$from getInst]
        if {[string match ICG* [[$source getMaster] getName]]} {
            return [$source getName]
        }
        set input [through_input $source]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ungated
}

# The gate of the register behind a path's start or end pin, or nothing for a port or a memory.
proc gate_at {pin kind} {
    if {$kind in {port memory}} {
        return ""
    }
    return [clock_gate_of [sta::sta_to_db_inst [$pin instance]]]
}

# HOLD CELLS ON MEMORY PATHS
# The worst hold path to each memory input and from each memory's read data, as the memory
# report takes them.
proc cells_on {paths} {
    set cells {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set cell [get_full_name [[get_property $point pin] instance]]
            if {[string match hold* $cell]} {
                lappend cells $cell
            }
        }
    }
    return [lsort -unique $cells]
}

set memory_input_cells {}
set memory_read_cells {}
foreach memory [find_memories] {
    set name [[dict get $memory inst] getName]
    set inputs [get_pins "$name/addr_in* $name/wd_in* $name/ce_in $name/we_in"]
    foreach cell [cells_on [find_timing_paths -path_delay min -to $inputs -group_path_count 1000 -endpoint_path_count 1]] {
        dict set memory_input_cells $cell [string map {\\ {}} $name]
    }
    foreach cell [cells_on [find_timing_paths -path_delay min -through [get_pins $name/rd_out*] -group_path_count 1000 -endpoint_path_count 1]] {
        dict set memory_read_cells $cell [string map {\\ {}} $name]
    }
}

# WORST HOLD PATH THROUGH EACH HOLD CELL
# One line a cell: name, area, slack, start, its kind, end, its kind, start and end clocks,
# the clock gates of the start and end registers, and the cell's own delay on the path.
set total_area 0.0
set records {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} continue
    set total_area [expr {$total_area + [area $inst]}]
    if {![string match hold* [$inst getName]]} continue

    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set path [find_timing_paths -path_delay min -through $output -group_path_count 1]
    if {![llength $path]} {
        dict set records [$inst getName] [list [area $inst] 1e9 {} {} {} {} {} {} {} {} 0.0]
        continue
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_kind [pin_kind $start]
    set end_kind [pin_kind $end]
    set delay 0.0
    set before ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_full_name [$pin instance]] eq [$inst getName] && [get_property $pin direction] eq "output" && $before ne ""} {
            set delay [expr {[get_property $point arrival] - $before}]
        }
        set before [get_property $point arrival]
    }
    dict set records [$inst getName] [list [area $inst] [get_property $path slack] \
        [get_full_name $start] $start_kind [get_full_name $end] $end_kind \
        [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]] \
        [gate_at $start $start_kind] [gate_at $end $end_kind] $delay]
}

set channel [open $::env(EMAP_OUT).cells w]
dict for {name record} $records {
    puts $channel [list $name {*}$record]
}
close $channel

# The other corner's paths, where given. Each cell is then judged by the corner at which its
# worst path through it has the least slack, because that is the check that kept it.
set judged_at {}
set here $records
set there {}
if {[info exists ::env(EMAP_OTHER)]} {
    set channel [open $::env(EMAP_OTHER) r]
    while {[gets $channel line] >= 0} {
        set name [lindex $line 0]
        set other [lrange $line 1 end]
        dict set there $name $other
        if {[dict exists $records $name] && [lindex $other 1] < [lindex [dict get $records $name] 1]} {
            dict set records $name $other
            dict incr judged_at other
        } else {
            dict incr judged_at $corner
        }
    }
    close $channel
}

# SURPLUS
# Cells that serve one endpoint are taken to lie in series on its path. Of each such group,
# the cells with the least delay are counted as surplus while their summed delay stays
# within the path's slack less hold_margin at this corner and at the other.
set groups {}
dict for {name record} $here {
    dict lappend groups [lindex $record 4] $name
}
set surplus {}
dict for {end names} $groups {
    if {$end eq ""} continue
    set room [expr {[tcl::mathfunc::min {*}[lmap name $names { lindex [dict get $here $name] 1 }]] - $hold_margin}]
    set other_room 1e9
    if {[dict size $there]} {
        set other_slacks [lmap name $names { expr {[dict exists $there $name] ? [lindex [dict get $there $name] 1] : -1e9} }]
        set other_room [expr {[tcl::mathfunc::min {*}$other_slacks] - $hold_margin}]
    }
    set sorted [lsort -real -index 1 [lmap name $names { list $name [lindex [dict get $here $name] 10] }]]
    set spent 0.0
    set other_spent 0.0
    foreach entry $sorted {
        lassign $entry name delay
        set other_delay [expr {[dict exists $there $name] ? [lindex [dict get $there $name] 10] : 0.0}]
        if {$spent + $delay > $room || $other_spent + $other_delay > $other_room} break
        set spent [expr {$spent + $delay}]
        set other_spent [expr {$other_spent + $other_delay}]
        dict set surplus $name 1
    }
}

# CLASSES
set classes {scan memory_input memory_read crossing synchroniser_out port functional untimed}
foreach class $classes {
    dict set count $class 0
    dict set cell_area $class 0.0
}
set by_memory {}
set by_group {}
set across_gates {}
set surplus_count {}
dict for {name record} $records {
    lassign $record size slack start start_kind end end_kind start_clock end_clock start_gate end_gate
    if {$slack > 1e8} {
        set class untimed
    } elseif {$end_kind eq "SI"} {
        set class scan
    } elseif {[dict exists $memory_input_cells $name] || $end_kind eq "memory"} {
        set class memory_input
        dict incr by_memory "input [expr {[dict exists $memory_input_cells $name] ? [dict get $memory_input_cells $name] : [regsub {/[^/]*$} $end {}]}]"
    } elseif {[dict exists $memory_read_cells $name] || $start_kind eq "memory"} {
        set class memory_read
        dict incr by_memory "read [expr {[dict exists $memory_read_cells $name] ? [dict get $memory_read_cells $name] : [regsub {/[^/]*$} $start {}]}]"
    } elseif {$start_kind eq "port" || $end_kind eq "port"} {
        set class port
    } elseif {$start_clock ne $end_clock || [string match *_sync.* $end]} {
        set class crossing
    } elseif {[string match *_sync.* $start]} {
        set class synchroniser_out
    } else {
        set class functional
    }
    dict incr count $class
    if {[dict exists $surplus $name]} {
        dict incr surplus_count $class
    }
    if {$start_gate ne "" && $end_gate ne "" && $start_gate ne $end_gate} {
        dict incr across_gates $class
    }
    dict set cell_area $class [expr {[dict get $cell_area $class] + $size}]
    if {$class eq "port"} {
        dict incr by_group "port [regsub {\[\d+\]$} [expr {$start_kind eq "port" ? $start : $end}] {}]"
    } elseif {$class in {functional crossing synchroniser_out}} {
        set group [regsub {(\[\d+\])*\$.*$} [regsub {/[^/]*$} $end {}] {}]
        dict incr by_group "$class [string map {\\ {}} $group]"
    }
}

set out [open $::env(EMAP_OUT) w]
set holds [dict size $records]
set hold_area [tcl::mathop::+ {*}[dict values $cell_area]]
puts $out [format "%d hold cells, %.1f um2, %.2f%% of %.0f um2 of cell area, judged at %s" \
    $holds $hold_area [expr {100.0 * $hold_area / $total_area}] $total_area \
    [join [lmap {key value} $judged_at { format "%s %d" [expr {$key eq "other" ? "the other corner" : $key}] $value }] {, }]]
puts $out [format "%-18s %7s %9s %8s %14s %9s" class cells um2 "% area" "across gates" surplus]
foreach class $classes {
    puts $out [format "%-18s %7d %9.1f %8.2f %14d %9d" $class [dict get $count $class] [dict get $cell_area $class] \
        [expr {100.0 * [dict get $cell_area $class] / $total_area}] \
        [expr {[dict exists $across_gates $class] ? [dict get $across_gates $class] : 0}] \
        [expr {[dict exists $surplus_count $class] ? [dict get $surplus_count $class] : 0}]]
}

puts $out "\nmemory classes by memory"
foreach memory [lsort -dictionary [dict keys $by_memory]] {
    puts $out [format "  %-64s %5d" $memory [dict get $by_memory $memory]]
}
puts $out "\nother classes by register group, the 40 largest"
foreach {group number} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_group] 0 79] {
    puts $out [format "  %-82s %5d" $group $number]
}

# CLOCK GATE BRANCHES
# Every flop's clock arrival and gate, with each gate's spread against the register mean.
set register_mean [mean_clock_arrival clk_core]
set arrival {}
set gate {}
set branches {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set at [clock_arrival [get_pins [$inst getName]/CLK]]
    if {$at eq ""} continue
    dict set arrival $inst $at
    dict set gate $inst [clock_gate_of $inst]
    dict lappend branches [dict get $gate $inst] [expr {$at - $register_mean}]
}
set means {}
dict for {name offsets} $branches {
    lappend means [list $name [llength $offsets] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
set means [lsort -real -index 2 $means]
puts $out [format "\nclk_core register mean %.1f ps at %s; %d gate branches, their means %.1f to %.1f ps from it" \
    $register_mean $corner [llength $means] [lindex $means 0 2] [lindex $means end 2]]
puts $out [format "  %-56s %6s %8s %16s" branch flops mean "range, ps"]
foreach entry $means {
    puts $out [format "  %-56s %6d %8.1f %7.1f to %.1f" [string map {\\ {}} [lindex $entry 0]] {*}[lrange $entry 1 end]]
}

# SCAN HOPS
# A hop runs from one flop's QN to the next flop's SI, through buffers and inverters. Its
# skew is the capture flop's clock arrival less the launch flop's, both at their mean.
set hops {}
dict for {inst at} $arrival {
    set cells 0
    set net [[$inst findITerm SI] getNet]
    set source NULL
    while {$net ne "NULL"} {
        set from [driver $net]
        if {$from eq "NULL"} break
        set source [$from getInst]
        set input [through_input $source]
        if {[[$source getMaster] isSequential] || $input eq "NULL"} break
        if {[string match hold* [$source getName]]} {
            incr cells
        }
        set net [$input getNet]
    }
    if {$source eq "NULL" || ![dict exists $arrival $source]} continue
    set leaf [expr {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
    set same_gate [expr {[dict get $gate $source] eq [dict get $gate $inst]}]
    lappend hops [list [expr {$at - [dict get $arrival $source]}] $cells [expr {$leaf ? "same leaf" : ($same_gate ? "same gate" : "other gate")}]]
}

puts $out [format "\nscan hops at %s by clock skew, capture less launch" $corner]
puts $out [format "%-18s %7s %10s %12s" "skew, ps" hops "hold cells" "cells a hop"]
set edges {-1e9 -20 -10 -5 0 5 10 15 20 30 40 1e9}
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set low [lindex $edges $index]
    set high [lindex $edges $index+1]
    set number 0
    set cells 0
    foreach hop $hops {
        lassign $hop skew on
        if {$skew >= $low && $skew < $high} {
            incr number
            incr cells $on
        }
    }
    set label [expr {$low < -1e8 ? "below $high" : ($high > 1e8 ? "$low and above" : "$low to $high")}]
    puts $out [format "%-18s %7d %10d %12.2f" $label $number $cells [expr {$number ? double($cells) / $number : 0.0}]]
}

puts $out [format "\nscan hops at %s by the clock that they share" $corner]
puts $out [format "%-18s %7s %10s %12s %14s" sharing hops "hold cells" "cells a hop" "skew range, ps"]
foreach sharing {"same leaf" "same gate" "other gate"} {
    set number 0
    set cells 0
    set skews {}
    foreach hop $hops {
        lassign $hop skew on kind
        if {$kind ne $sharing} continue
        incr number
        incr cells $on
        lappend skews $skew
    }
    puts $out [format "%-18s %7d %10d %12.2f %6.1f to %.1f" $sharing $number $cells [expr {$number ? double($cells) / $number : 0.0}] \
        [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
}
close $out
