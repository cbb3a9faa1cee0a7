source flow/common.tcl
suppress_message STA 1212
set view $::env(EMAP_VIEW)
set file $::env(EMAP_FILE)
set top $::env(EMAP_TOP)
set failures {}

proc fail_if {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        lappend ::failures $text
    }
}

proc read_netlist {corner} {
    read_physical_libs
    read_timing_libs $corner
    read_verilog $::env(EMAP_NETLIST)
    link_design $::env(EMAP_TOP)
}

proc worst_slacks {} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Setup and hold slack of the same mode and corner, timed with the committed constraints.
proc reference_slacks {} {
    set channel [open $::env(EMAP_REFERENCE)]
    set text [read $channel]
    close $channel
    if {![regexp -line {^setup (\S+)$} $text -> setup] || ![regexp -line {^hold (\S+)$} $text -> hold]} {
        error "no slack in $::env(EMAP_REFERENCE)"
    }
    return [list $setup $hold]
}

proc layout_counts {block} {
    set die [$block getDieArea]
    set size [format "%.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
    fail_if {[format "%.3f %.3f" [um [$die dx]] [um [$die dy]]] ne [format "%.3f %.3f" {*}$::frozen_outline]} "die $size is not the frozen outline"
    fail_if {[llength [$block getBTerms]] != $::env(EMAP_PINS)} "[llength [$block getBTerms]] pins, not $::env(EMAP_PINS)"
    return "$size, [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] pins"
}

switch $view {
    db {
        read_db $file
        set block [ord::get_db_block]
        fail_if {[$block getName] ne $top} "top is [$block getName]"
        set figures [layout_counts $block]
    }
    def {
        read_physical_libs
        read_def $file
        set block [ord::get_db_block]
        fail_if {[$block getName] ne $top} "top is [$block getName]"
        set figures [layout_counts $block]
    }
    lef {
        read_lef $tech_lef
        read_lef $file
        set master [[ord::get_db] findMaster $top]
        if {$master eq "NULL"} {
            error "no macro $top in $file"
        }
        set units [[ord::get_db_tech] getDbUnitsPerMicron]
        set width [expr {double([$master getWidth]) / $units}]
        set height [expr {double([$master getHeight]) / $units}]
        fail_if {[$master getType] ne "BLOCK"} "class [$master getType]"
        fail_if {[format "%.3f %.3f" $width $height] ne [format "%.3f %.3f" {*}$frozen_outline]} "size $width x $height"

        # SIGNAL PINS ON THE EDGES, SUPPLY PINS BY LAYER
        set edges {}
        set supply {}
        set pins 0
        foreach pin [$master getMTerms] {
            incr pins
            set name [$pin getName]
            set boxes {}
            foreach mpin [$pin getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
            fail_if {![llength $boxes]} "pin $name has no shape"
            foreach box $boxes {
                set layer [[$box getTechLayer] getName]
                fail_if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} \
                    "pin $name has a shape beyond the macro's size on $layer"
                if {[$pin getSigType] in {POWER GROUND}} {
                    dict incr supply "$name $layer"
                    continue
                }
                set side ""
                if {[$box xMin] == 0} { set side west }
                if {[$box xMax] == [$master getWidth]} { set side east }
                if {[$box yMin] == 0} { set side south }
                if {[$box yMax] == [$master getHeight]} { set side north }
                fail_if {$side eq ""} "pin $name has a shape off the edges"
                dict incr edges "$side $layer"
            }
        }
        fail_if {$pins != $::env(EMAP_PINS)} "$pins pins, not $::env(EMAP_PINS)"
        foreach net {VDD VSS} {
            foreach layer {M8 M9} {
                fail_if {![dict exists $supply "$net $layer"]} "no $net pin on $layer"
            }
        }

        # OBSTRUCTIONS BY LAYER
        # Every obstruction lies within the macro's size, as its pins do, so that a neighbor
        # that abuts the block meets none of them.
        set blocked {}
        set beyond {}
        foreach box [$master getObstructions] {
            set layer [[$box getTechLayer] getName]
            dict set blocked $layer 1
            set reach [expr {max(-[$box xMin], -[$box yMin], [$box xMax] - [$master getWidth], [$box yMax] - [$master getHeight])}]
            if {$reach > 0 && (![dict exists $beyond $layer] || $reach > [dict get $beyond $layer])} {
                dict set beyond $layer $reach
            }
        }
        fail_if {[dict size $beyond]} "obstructions beyond the macro's size: [join [lmap {layer reach} $beyond { format "%s by %.0f nm" $layer [expr {1000.0 * $reach / $units}] }] ", "]"
        foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
            fail_if {![dict exists $blocked $layer]} "no obstruction on $layer"
        }
        set figures [format "%.3f x %.3f um, %d pins; signal shapes %s; supply shapes %s; obstructions on %s" $width $height $pins \
            [join [lmap {key count} $edges { format "%s %d" $key $count }] ", "] \
            [join [lmap {key count} $supply { format "%s %d" $key $count }] ", "] [join [dict keys $blocked] " "]]
    }
    netlist {
        read_netlist SS
        set ports [llength [get_ports *]]
        fail_if {$ports + 2 != $::env(EMAP_PINS)} "$ports ports and two supplies, not $::env(EMAP_PINS) pins"
        set figures "$ports ports, [llength [get_cells *]] instances, [llength [get_nets *]] nets, linked"
    }
    spef {
        read_netlist SS
        read_spef $file

        # A driver without parasitics must drive no load: an unread port or an adder's
        # unused carry.
        with_output_to_variable text {report_parasitic_annotation -report_unannotated}
        if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] || ![regexp {Found (\d+) partially unannotated} $text -> partial]} {
            error "no annotation report"
        }
        set loaded 0
        foreach name [lrange [split [string range $text [string first "drivers." $text] [string first "Found $partial" $text]-1] \n] 1 end] {
            set name [string trim $name]
            if {$name eq ""} continue
            set pin [get_pins -quiet $name]
            set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
            incr loaded [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        }
        fail_if {$partial > 0} "$partial drivers partially annotated"
        fail_if {$loaded > 0} "$loaded loads behind unannotated drivers"
        set figures "[llength [get_nets *]] nets, $unannotated drivers without a load and without parasitics"
    }
    sdc {
        read_netlist $::env(SIGNOFF_CORNER)
        read_spef $::env(EMAP_SPEF)
        with_output_to_variable text [list read_sdc $file]
        set warnings [regexp -all -line {^\[WARNING} $text]
        fail_if {$warnings > 0} "$warnings warnings while reading: [lindex [split [string trim $text] \n] 0]"
        lassign [worst_slacks] setup hold
        lassign [reference_slacks] reference_setup reference_hold
        fail_if {abs($setup - $reference_setup) > 0.1 || abs($hold - $reference_hold) > 0.1} \
            "setup $setup ps and hold $hold ps, against $reference_setup and $reference_hold ps with the committed constraints"
        set figures [format "%d clocks, setup %.2f ps and hold %.2f ps as with the committed constraints" [llength [all_clocks]] $setup $hold]
    }
    liberty {
        with_output_to_variable text [list read_liberty $file]
        set warnings [regexp -all -line {^\[WARNING} $text]
        fail_if {$warnings > 0} "$warnings warnings while reading: [lindex [split [string trim $text] \n] 0]"
        set cell [get_lib_cells -quiet */$top]
        if {![llength $cell]} {
            error "no cell $top in $file"
        }
        # A bus is listed beside its bits.
        set names [lmap pin [get_lib_pins */$top/*] { get_name $pin }]
        set buses [lsearch -all -inline -glob $names {*\[*}]
        set buses [lsort -unique [lmap name $buses { regsub {\[\d+\]$} $name "" }]]
        set pins [expr {[llength $names] - [llength $buses]}]
        fail_if {$pins + 2 != $::env(EMAP_PINS)} "$pins pins and two supplies, not $::env(EMAP_PINS) pins"
        set figures "cell [get_full_name $cell], $pins pins, [llength $buses] buses"
    }
    overlay {
        read_netlist SS
        read_spef $::env(EMAP_SPEF)
        read_sdc $::env(EMAP_SDC)
        set before [worst_slacks]

        # The written constraints carry the overlay's derates already, so sourcing it again
        # must leave the slack alone.
        set channel [open $::env(EMAP_FUNC_SDC)]
        set text [read $channel]
        close $channel
        regexp -line {^set ocv_derate (\S+)} $text -> ocv_derate
        regexp -line {^set memory_derate (\S+)} $text -> memory_derate
        set ::env(SIGNOFF_CORNER) SS
        set ::env(SIGNOFF_ROLE) slow
        source $file
        set after [worst_slacks]
        fail_if {$before ne $after} "slack moved from $before to $after ps"
        fail_if {$::clock_trunk_layers ne {M6 M7} || $::clock_leaf_layers ne {M2 M3 M4 M5}} "clock layers $::clock_trunk_layers, $::clock_leaf_layers"
        set figures [format "setup %.2f ps and hold %.2f ps unchanged, trunk layers %s, leaf layers %s" {*}$after $::clock_trunk_layers $::clock_leaf_layers]
    }
    default {
        error "no check for $view"
    }
}

set out [open $::env(EMAP_OUT) w]
if {[llength $failures]} {
    set line "FAIL  [file tail $file]: [join $failures {; }]"
} else {
    set line "PASS  [file tail $file]: $figures"
}
puts $out $line
close $out
puts $line
exit [expr {[llength $failures] > 0}]
