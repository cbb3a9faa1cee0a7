source flow/common.tcl
load_stage

set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]

# The west strip ends where the first memory begins.
set west_strip $width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set west_strip [expr {min($west_strip, [um [[$inst getBBox] xMin]])}]
    }
}

# Ports by bus name and bit, found from the block's terminals.
set ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        set bus $name
        set bit 0
    }
    dict lappend ports $bus [list $bit $name]
}

proc bits {bus} {
    return [lmap entry [lsort -integer -index 0 [dict get $::ports $bus]] { lindex $entry 1 }]
}

# Lane l holds bits from l times the lane's width up; lane 0 takes the northern share of its edge.
proc lane_bits {bus lanes lane} {
    set all [bits $bus]
    set share [expr {[llength $all] / $lanes}]
    return [lrange $all [expr {$lane * $share}] [expr {($lane + 1) * $share - 1}]]
}

# Lane l's header pins are centred on its band, lane 0 in the north, and stay in the
# lane's half of the edge.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set memory_height [um [[$inst getBBox] dy]]
        break
    }
}
set core [$block getCoreArea]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set band [expr {($core_top - $core_bottom - 3 * $memory_height) / 2.0}]
set band_centres [list [expr {$core_top - $memory_height - $band / 2}] [expr {$core_bottom + $memory_height + $band / 2}]]

proc lane_span {lanes lane span} {
    set slice [expr {$::height / $lanes}]
    set top [expr {$::height - $lane * $slice}]
    set centre [expr {$lanes == 2 ? [lindex $::band_centres $lane] : $::height / 2}]
    set low [expr {max($top - $slice, $centre - $span / 2)}]
    set high [expr {min($top, $centre + $span / 2)}]
    return [format "%.3f-%.3f" $low $high]
}

set lanes [llength [bits hin_valid]]

# HEADER IN AND READY, WEST
for {set lane 0} {$lane < $lanes} {incr lane} {
    set names [concat [lane_bits hin_valid $lanes $lane] [lane_bits hin_data $lanes $lane]]
    set_io_pin_constraint -pin_names $names -region left:[lane_span $lanes $lane $header_pin_span]
}
set_io_pin_constraint -pin_names [bits core_ready] -region left:*

# HEADER OUT, EAST
for {set lane 0} {$lane < $lanes} {incr lane} {
    set names [concat [lane_bits hout_valid $lanes $lane] [lane_bits hout_data $lanes $lane] [lane_bits hout_cmd $lanes $lane]]
    set_io_pin_constraint -pin_names $names -region right:[lane_span $lanes $lane $header_out_pin_span]
}

# AHB-LITE, NORTH ABOVE THE WEST STRIP
set fabric [bits clk_ahb]
foreach bus [lsort [dict keys $ports ahb_*]] {
    lappend fabric {*}[bits $bus]
}
set_io_pin_constraint -pin_names $fabric -region top:[format "0-%.3f" $west_strip]

# RESET AND TEST, SOUTH BELOW THE WEST STRIP
set test [concat [bits rst_core_n] [bits scan_en] [bits scan_in] [bits scan_out]]
set_io_pin_constraint -pin_names $test -region bottom:[format "0-%.3f" $west_strip]

# CORE CLOCK
# clk_core enters on M7 at the middle of the south edge, under row S, so that the net to
# the root buffer in lane 1's band can stay on M7.
place_pin -pin_name clk_core -layer $clock_pin_layer -location [list [expr {$width / 2.0}] 0] -force_to_die_boundary

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

save_stage
