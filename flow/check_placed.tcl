source flow/common.tcl
read_db $::env(EMAP_IN)

set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set failures 0
set placed_ceiling 0.75
set plan_utilization 0.66
set plan_aspect 1.5
set plan_channel 8.0
set plan_chains 16
set plan_orient {north {R180 MX} middle {MY MX} south {MY R0}}

proc judge {ok text} {
    puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
    if {!$ok} {
        incr ::failures
    }
}

proc near {a b {tolerance 0.01}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# UTILIZATION
judge [near $target_utilization $plan_utilization 1e-6] "flow starts from the planned utilization: $target_utilization"
judge [near [expr {$height / $width}] $plan_aspect] [format "outline %.2f x %.2f um, height over width %.3f" $width $height [expr {$height / $width}]]
set outline [open $build/reports/outline.txt r]
set start_area 0.0
while {[gets $outline line] >= 0} {
    if {[regexp {^(standard cells|scan swap|taps|memories).*?([0-9.]+) um2$} $line -> what area]} {
        set start_area [expr {$start_area + $area}]
    }
}
close $outline
set start [expr {$start_area / ($width * $height)}]
# A netlist that shrank after the outline was frozen starts under the plan in that outline.
set frozen [expr {[llength $frozen_outline] == 2 && [near $width [lindex $frozen_outline 0] 0.001] && [near $height [lindex $frozen_outline 1] 0.001]}]
judge [expr {[near $start $plan_utilization 0.005] || ($frozen && $start < $plan_utilization)}] \
    [format "utilization at the floorplan %.1f%%%s" [expr {100 * $start}] [expr {$frozen ? " in the frozen outline" : ""}]]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {$used / ($width * $height)}]
judge [expr {$placed <= $placed_ceiling}] [format "utilization after placement %.1f%%, at most %.0f%%" [expr {100 * $placed}] [expr {100 * $placed_ceiling}]]

# MEMORY ROWS
dict for {row pair} $plan_orient {
    judge [expr {[dict get $row_orient $row] eq $pair}] "flow turns row $row [dict get $row_orient $row], wanted $pair"
}
judge [expr {$channel_width == $plan_channel}] "flow leaves $channel_width um pin channels"
set memories [find_memories]
judge [expr {[llength $memories] == 24}] "[llength $memories] memories"
foreach memory $memories {
    set inst [dict get $memory inst]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set middle [expr {($y0 + $y1) / 2}]
    set row [expr {$middle > 2 * $height / 3 ? "north" : ($middle < $height / 3 ? "south" : "middle")}]
    set want [expr {$row eq "middle" ? "list" : "session"}]
    set lane [dict get $memory lane]
    judge [expr {[dict get $memory kind] eq $want && ($row eq "middle" || $lane == ($row eq "north" ? 0 : 1))}] "[$inst getName] belongs in row $row"

    set orient [$inst getOrient]
    set pins_east [expr {$orient in {MY R180}}]
    set side [expr {$pins_east ? 0 : 1}]
    set want_orient [lindex [dict get $plan_orient $row] $side]
    judge [expr {$orient eq $want_orient}] "[$inst getName] in row $row is $orient, wanted $want_orient"

    # The clock end faces the band of the memory's own lane.
    lassign [box_um [[lindex [[[$inst findITerm clk] getMTerm] getMPins] 0] getBBox]] - clock_y0 - clock_y1
    set clock_y [expr {($clock_y0 + $clock_y1) / 2}]
    set clock_y [expr {$y0 + ($orient in {MX R180} ? $y1 - $y0 - $clock_y : $clock_y)}]
    set band_above [expr {$row eq "south" || ($row eq "middle" && $lane == 0)}]
    judge [expr {$band_above == ($clock_y > $middle)}] "[$inst getName] has its clock end toward lane $lane's band"

    if {$pins_east} {
        dict set channels "$x1 $y0" [list $x1 $y0 $y1 $row]
    }
}

# CHANNEL KEEP-OUTS
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
    lappend [expr {[$blockage isSoft] ? "soft" : "hard"}] [box_um [$blockage getBBox]]
}
proc covers {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box a b c d
        if {$a <= $x0 + 1e-3 && $b <= $y0 + 1e-3 && $c >= $x1 - 1e-3 && $d >= $y1 - 1e-3} {
            return 1
        }
    }
    return 0
}
judge [expr {[dict size $channels] == 12}] "[dict size $channels] pin channels between face-to-face memories"
dict for {key channel} $channels {
    lassign $channel x0 y0 y1 row
    set x1 [expr {$x0 + $plan_channel}]
    set partner 0
    foreach memory $memories {
        lassign [box_um [[dict get $memory inst] getBBox]] a b c d
        if {[near $a $x1 0.002] && [near $b $y0 1.0] && [[dict get $memory inst] getOrient] in {R0 MX}} {
            set partner 1
            set y0 [expr {min($y0, $b)}]
            set y1 [expr {max($y1, $d)}]
        }
    }
    judge $partner [format "channel at %.2f, %.2f is %.1f um wide and faced from both sides" $x0 $y0 $plan_channel]
    judge [covers $hard $x0 $y0 $x1 $y1] [format "channel at %.2f, %.2f has a hard placement blockage" $x0 $y0]
    set mouths [dict get {north {below} middle {below above} south {above}} $row]
    foreach end $mouths {
        set edge [expr {$end eq "below" ? $y0 - 1.0 : $y1}]
        judge [covers $soft $x0 $edge $x1 [expr {$edge + 1.0}]] [format "channel at %.2f, %.2f has a soft blockage at its mouth %s" $x0 $y0 $end]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lassign [box_um [$inst getBBox]] a b c d
        if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
            judge 0 "[$inst getName] stands in the channel at $x0, $y0"
        }
    }
}

# PIN SIDES
set west_strip $width
foreach memory $memories {
    set west_strip [expr {min($west_strip, [um [[[dict get $memory inst] getBBox] xMin]])}]
}
set lanes 0
foreach bterm [$block getBTerms] {
    if {[regexp {^hin_valid} [$bterm getName]]} {
        incr lanes
    }
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    # Supply pins are the straps of the M8 and M9 mesh, and each supply has pins on both.
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                dict set layers $layer 1
                if {$layer ni {M8 M9}} {
                    lappend misplaced "$name on $layer, off the M8 and M9 mesh"
                }
            }
        }
        foreach layer {M8 M9} {
            if {![dict exists $layers $layer]} {
                lappend misplaced "$name has no pin on $layer"
            }
        }
        continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    lassign [box_um $box] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set layer [[$box getTechLayer] getName]
    set side [expr {$x0 <= 0.001 ? "west" : ($x1 >= $width - 0.001 ? "east" : ($y0 <= 0.001 ? "south" : "north"))}]
    regexp {^(\w+?)(?:\[(\d+)\])?$} $name -> bus bit
    set lane_of [expr {$bit eq "" ? 0 : $bit / ($bus eq "hout_cmd" ? 32 : ($bus in {hin_valid hout_valid} ? 1 : 640))}]
    set lane_half [expr {$y >= $height - ($lane_of + 1) * $height / $lanes && $y <= $height - $lane_of * $height / $lanes}]
    switch -glob -- $bus {
        hin_* { set ok [expr {$side eq "west" && $lane_half}] }
        hout_* { set ok [expr {$side eq "east" && $lane_half}] }
        core_ready { set ok [expr {$side eq "west"}] }
        ahb_* - clk_ahb { set ok [expr {$side eq "north" && $x <= $west_strip}] }
        clk_core { set ok [expr {$side eq "south" && $layer eq $clock_pin_layer && abs($x - $width / 2) < 2.0}] }
        default { set ok [expr {$side eq "south" && $x <= $west_strip}] }
    }
    if {!$ok} {
        lappend misplaced "$name on the $side edge at [format %.1f,%.1f $x $y] on $layer"
    }
}
judge [expr {![llength $misplaced]}] "pins on their interface's edge and lane half[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

# SCAN CHAINS
judge [expr {$scan_chains == $plan_chains && $scan_fabric_chain < $scan_chains}] "flow stitches $scan_chains chains, chain $scan_fabric_chain on clk_ahb"
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[through_input $inst] eq $iterm && ![string match ICG* [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}
set on_chain {}
set chain_clocks {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set clocks {}
    set wire 0.0
    set longest 0.0
    set longest_at ""
    while {[llength [set next [scan_loads $net]]] == 1} {
        set inst [lindex $next 0]
        if {[dict exists $on_chain $inst]} break
        dict set on_chain $inst $chain
        if {[llength $members]} {
            lassign [center [lindex $members end]] x0 y0
            lassign [center $inst] x1 y1
            set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            set wire [expr {$wire + $hop}]
            if {$hop > $longest} {
                set longest $hop
                set longest_at [format "%.0f,%.0f to %.0f,%.0f" $x0 $y0 $x1 $y1]
            }
        }
        lappend members $inst
        dict set clocks [lindex [source_of [$inst findITerm CLK]] 1] 1
        set net [[$inst findITerm QN] getNet]
    }
    lassign [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind last
    set last_ok [expr {$kind eq "register" && $last eq [lindex $members end]}]
    lassign [source_of [[lindex $members end] findITerm D]] kind from
    if {$kind eq "register"} {
        set clock_pin [$from findITerm [expr {[[$from getMaster] isBlock] ? "clk" : "CLK"}]]
        set from_clock [lindex [source_of $clock_pin] 1]
    }
    set first_stage [expr {($kind eq "port" && $from eq "rst_core_n") || ($kind eq "register" && $from_clock ni [dict keys $clocks])}]
    set want [expr {$chain == $scan_fabric_chain ? "clk_ahb" : "clk_core"}]
    judge [expr {$last_ok && [dict keys $clocks] eq $want && !$first_stage}] \
        [format "chain %d: %d flops on %s, %.0f um, longest hop %.0f um (%s), ends at scan_out\[%d\]%s" $chain [llength $members] [dict keys $clocks] $wire $longest $longest_at $chain [expr {$first_stage ? " on a synchroniser's first stage" : ""}]]
}
# The setup repair strings buffers on scan_en's way to the clock gates' test enables, more
# cells deep than source_of follows, so each pin is found on the tree from the port instead.
set enable_nets {}
foreach net [enable_tree] {
    dict set enable_nets [$net getName] 1
}
set flops 0
set unchained 0
set enabled 1
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flops
    if {![dict exists $on_chain $inst]} {
        incr unchained
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} {
        set enabled 0
    }
}
judge [expr {$unchained == 0}] "$flops scan flops, $unchained on no chain"
judge $enabled "every scan enable pin is driven from scan_en through buffers"

# ROUTING LAYERS
set limits [open signoff/emap.limits.toml r]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
judge [expr {$route_max_layer eq $top_layer && $signal_layers eq "M1-$top_layer"}] "signals route on $signal_layers, up to $route_max_layer, as the limits' $top_layer"
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    incr high
                }
            }
        }
    }
}
judge [expr {$high == 0}] "no signal pin above $top_layer"

puts "[expr {$failures ? "CHECK FAIL" : "CHECK PASS"}]: $failures failed"
exit [expr {$failures ? 1 : 0}]
