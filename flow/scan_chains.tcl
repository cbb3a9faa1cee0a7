source flow/common.tcl
load_stage
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK DOMAINS
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set domain {}
foreach inst $flops {
    lassign [source_of [$inst findITerm CLK]] kind clock
    if {$kind ne "port" || $clock ni {clk_core clk_ahb}} {
        error "[$inst getName] is clocked from no clock port"
    }
    dict set domain $inst $clock
}

# SYNCHRONISER FIRST STAGES
# A flop whose data comes straight from a register of the other clock, or from the
# asynchronous reset port, is a first stage. No chain may end on one.
set first_stages {}
foreach inst $flops {
    lassign [source_of [$inst findITerm D]] kind from
    if {($kind eq "port" && $from eq "rst_core_n") ||
        ($kind eq "register" && [dict exists $domain $from] && [dict get $domain $from] ne [dict get $domain $inst])} {
        dict set first_stages $inst 1
    }
}
puts "synchroniser first stages: [join [lmap inst [dict keys $first_stages] { $inst getName }] {, }]"

# CHAIN ORDER
# No hop may cross a memory row, so flops are ordered zone by zone around the block: the
# west strip, band 0 from west to east, the east strip, and band 1 from east to west.
# Within a zone they follow a serpentine of columns one strip wide, and the ordered list
# is then cut into chains of equal length. Only the three steps between zones run some
# way along a strip.
set memory_left 1e9
set memory_right 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set memory_left [expr {min($memory_left, [um [$box xMin]])}]
    set memory_right [expr {max($memory_right, [um [$box xMax]])}]
}
set die_height [um [[$block getDieArea] yMax]]
set middle_row [expr {$die_height / 2}]

proc zone_of {inst} {
    lassign [center $inst] x y
    if {$x < $::memory_left} {
        return 0
    }
    if {$x > $::memory_right} {
        return 2
    }
    return [expr {$y > $::middle_row ? 1 : 3}]
}

# Each zone starts from the end nearest to where the one before it stopped, so a zone that
# holds none of the flops is skipped without a step across a row. Within a zone the flops
# behind one clock gate stay together, in gate groups ordered along the zone. A hop between
# two gates' branches shares the clock tree only down to a trunk buffer 100 to 150 ps above
# the flops, and took 0.67 hold cells a hop at FF, against none within a branch.
proc serpentine {insts eastward at strip} {
    lassign $at last_x last_y
    set first_up [expr {$last_y < $::middle_row}]
    set first_column 1e9
    foreach inst $insts {
        set along [expr {$eastward ? [lindex [center $inst] 0] : -[lindex [center $inst] 0]}]
        set first_column [expr {min($first_column, int(floor($along / $strip)))}]
    }
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set along [expr {$eastward ? $x : -$x}]
        set column [expr {int(floor($along / $strip)) - $first_column}]
        set upward [expr {($column % 2 == 0) == $first_up}]
        lappend keyed [list [expr {$column * 1.0e4 + ($upward ? $y : -$y)}] $inst]
    }
    return [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
}

proc by_zone {insts strip} {
    set zones {}
    foreach inst $insts {
        dict lappend zones [zone_of $inst] $inst
    }
    set order {}
    set at [list 0.0 $::die_height]
    foreach zone {0 1 2 3} {
        if {![dict exists $zones $zone]} continue
        set eastward [expr {$zone == 2 || [lindex $at 0] < ($::memory_left + $::memory_right) / 2}]

        # GATE GROUPS
        set groups {}
        foreach inst [dict get $zones $zone] {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set keyed {}
        dict for {clock members} $groups {
            set sum 0.0
            foreach inst $members {
                set sum [expr {$sum + [lindex [center $inst] 0]}]
            }
            set mean [expr {$sum / [llength $members]}]
            lappend keyed [list [expr {$eastward ? $mean : -$mean}] $clock]
        }
        foreach entry [lsort -real -index 0 $keyed] {
            set sorted [serpentine [dict get $groups [lindex $entry 1]] $eastward $at $strip]
            lappend order {*}$sorted
            set at [center [lindex $sorted end]]
        }
    }
    return $order
}

# A chain must not end on a first stage: the last flop that is none moves to the end.
proc settle_end {chain} {
    for {set at [expr {[llength $chain] - 1}]} {$at >= 0} {incr at -1} {
        if {![dict exists $::first_stages [lindex $chain $at]]} {
            return [concat [lreplace $chain $at $at] [list [lindex $chain $at]]]
        }
    }
    error "a chain holds first stages only"
}

set core_flops {}
set fabric_flops {}
foreach inst $flops {
    if {[dict get $domain $inst] eq "clk_core"} {
        lappend core_flops $inst
    } else {
        lappend fabric_flops $inst
    }
}

set chains {}
set core_order [by_zone $core_flops $scan_strip]
set core_chains [expr {$scan_chains - 1}]
set length [expr {int(ceil(double([llength $core_order]) / $core_chains))}]
set chain 0
for {set index 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $scan_fabric_chain} {
        dict set chains $chain [settle_end [by_zone $fabric_flops $scan_strip]]
        continue
    }
    dict set chains $chain [settle_end [lrange $core_order $index [expr {$index + $length - 1}]]]
    incr index $length
}

# STITCHING
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# scan_out is tied low in the RTL. The tie is cut, and the port joins the last flop's output.
proc free_output {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                $iterm disconnect
                if {[string match TIE* [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
            odb::dbNet_destroy $net
        }
    }
    return $bterm
}

set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-8s %7s %10s  %s" chain clock flops wire_um "last flop"]
dict for {chain members} $chains {
    if {![llength $members]} {
        error "chain $chain is empty"
    }
    set previous [port_net "scan_in\[$chain\]"]
    set wire 0.0
    set at {}
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
        set here [center $inst]
        if {[llength $at]} {
            set wire [expr {$wire + abs([lindex $here 0] - [lindex $at 0]) + abs([lindex $here 1] - [lindex $at 1])}]
        }
        set at $here
    }
    [free_output "scan_out\[$chain\]"] connect $previous
    set clock [dict get $domain [lindex $members 0]]
    foreach inst $members {
        if {[dict get $domain $inst] ne $clock} {
            error "chain $chain mixes clocks"
        }
    }
    puts $report [format "%-6d %-8s %7d %10.0f  %s" $chain $clock [llength $members] $wire [[lindex $members end] getName]]
}
close $report

# SCAN ENABLE TREE
# Every load of scan_en, the scan flops' SE pins among them, is split by place into groups
# of at most the fanout, each behind a buffer at its centre, level by level to the port.
set enable [port_net scan_en]
set loads {}
foreach iterm [$enable getITerms] {
    lappend loads $iterm
}
foreach inst $flops {
    lappend loads [$inst findITerm SE]
}

proc load_place {item} {
    return [center [$item getInst]]
}

proc split_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items { lindex [load_place $item] 0 }]
    set ys [lmap item $items { lindex [load_place $item] 1 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lmap entry [lsort -real -index 0 [lmap item $items { list [lindex [load_place $item] $axis] $item }]] { lindex $entry 1 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 $half-1] $size] [split_groups [lrange $sorted $half end] $size]]
}

set buffer_master [$db findMaster $scan_enable_buffer]
set level 0
set count 0
while {[llength $loads] > $scan_enable_fanout} {
    set next {}
    foreach group [split_groups $loads $scan_enable_fanout] {
        set name "scan_enable_${level}_[incr count]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        set xs [lmap item $group { lindex [load_place $item] 0 }]
        set ys [lmap item $group { lindex [load_place $item] 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $buffer setLocation [dbu $x] [dbu $y]
        $buffer setPlacementStatus PLACED
        foreach item $group {
            $item disconnect
            $item connect $net
        }
        [$buffer findITerm Y] connect $net
        lappend next [$buffer findITerm A]
    }
    set loads $next
    incr level
}
foreach item $loads {
    $item disconnect
    $item connect $enable
}
puts "scan enable: $count buffers in $level levels"

global_connect
save_stage
