source flow/common.tcl

read_timing_libs $::env(SIGNOFF_CORNER)
read_physical_libs
read_verilog $::env(EMAP_IN)
link_design $::env(EMAP_TOP)

set db [ord::get_db]
set block [ord::get_db_block]

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# MEASURED AREA
# Standard cells as synthesized, plus what the scan swap adds to each flop.
set cell_area 0.0
set memory_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    foreach {plain scan} $scan_swap {
        if {[string match ${plain}_* [$master getName]]} {
            set twin [$db findMaster [string map [list $plain $scan] [$master getName]]]
            set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
            incr flops
        }
    }
}

# Taps follow the outline, so the outline is found by a few rounds from none.
set tap_area [master_area [$db findMaster $tap_master]]
set taps 0
for {set round 0} {$round < 4} {incr round} {
    set used [expr {$cell_area + $scan_area + $memory_area + $taps * $tap_area}]
    set core_area [expr {$used / $target_utilization}]
    set width [expr {sqrt($core_area / $aspect_ratio)}]
    set height [expr {$aspect_ratio * $width}]
    set rows [expr {int($height / $row_height)}]
    set taps [expr {$rows * (int($width / (2.0 * $tap_distance)) + 3)}]
}

# The outline sits on whole sites and rows, rounded up.
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]
set measured_width $width
set measured_height $height

# Once the RTL is frozen the outline is fixed, and the measured one is only reported.
if {[llength $frozen_outline] == 2} {
    lassign $frozen_outline width height
}

# MEMORY ROWS
set memory [$db findMaster $memory_master]
set memory_width [um [$memory getWidth]]
set memory_height [um [$memory getHeight]]

# A row is four face-to-face pairs that share a pin channel, and the pairs abut back to
# back. The strips take what is left of the width, split 30 to 17 between west and east.
set pair_width [expr {2 * $memory_width + $channel_width}]
set row_width [expr {4 * $pair_width}]
set strips [expr {$width - $row_width}]
set west_strip [expr {$strips * $west_strip_share / ($west_strip_share + $east_strip_share)}]
set west_strip [expr {round($west_strip / $macro_x_grid) * $macro_x_grid}]
set east_strip [expr {$strips - $west_strip}]
set inset [expr {$core_inset_rows * $row_height}]
set core_bottom $inset
set core_top [expr {$height - $inset}]
set band [expr {($core_top - $core_bottom - 3 * $memory_height) / 2.0}]

# Each strip must keep rows that are long enough for a tap beside the memories' halo.
if {$band < $min_band_height || $east_strip < $row_min_width + $memory_halo} {
    error "outline $width x $height leaves bands of $band um and an east strip of $east_strip um"
}

set channel [open $reports/outline.txt w]
puts $channel [format "standard cells, synthesized    %10.1f um2" $cell_area]
puts $channel [format "scan swap, %5d flops          %10.1f um2" $flops $scan_area]
puts $channel [format "taps, estimated %6d          %10.1f um2" $taps [expr {$taps * $tap_area}]]
puts $channel [format "memories                       %10.1f um2" $memory_area]
puts $channel [format "utilization target             %10.2f" $target_utilization]
puts $channel [format "core                           %10.1f um2" [expr {$width * $height}]]
puts $channel [format "outline at 66%%, measured       %.3f x %.3f um" $measured_width $measured_height]
puts $channel [format "outline                        %.3f x %.3f um" $width $height]
puts $channel [format "core, set in %.2f um at N and S %.3f x %.3f um" $inset $width [expr {$core_top - $core_bottom}]]
puts $channel [format "west strip, east strip         %.2f, %.2f um" $west_strip $east_strip]
puts $channel [format "band between memory rows       %.2f um" $band]
close $channel

# OUTLINE
# The core spans the die's width and is set in by whole rows at north and south, where the
# memory rows sit flush on its edges.
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $core_bottom $width $core_top" -site $site
source $platform_dir/openRoad/make_tracks.tcl

# MEMORY PLACEMENT
# Memory pins are on M4 near the clock end. A memory lands with its pins on the M4 tracks
# when its lower edge is moved down to the next place that puts them there, which leaves
# row N less than one track below the core's north edge. Row S moves up instead where moving
# down would take it out of the core.
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
set clock_pin [lindex [[[$db findMaster $memory_master] findMTerm clk] getMPins] 0]
set clock_pin_y [expr {([um [[$clock_pin getBBox] yMin]] + [um [[$clock_pin getBBox] yMax]]) / 2.0}]

proc on_track {y orient} {
    lassign [$::m4_grid getGridPatternY 0] first count step
    set first [um $first]
    set step [um $step]
    set pin [expr {$orient in {MX R180} ? $::memory_height - $::clock_pin_y : $::clock_pin_y}]
    set steps [expr {floor(($y + $pin - $first) / $step + 1e-6)}]
    if {$first + $steps * $step - $pin < $::core_bottom - 1e-6} {
        set steps [expr {$steps + 1}]
    }
    return [expr {round(($first + $steps * $step - $pin) * 1000) / 1000.0}]
}

set row_y [dict create \
    north [expr {$core_top - $memory_height}] \
    middle [expr {$core_bottom + $memory_height + $band}] \
    south $core_bottom]

# Lane 0 sessions fill row N and lane 1 sessions row S, by index from west to east. Row M
# holds one list memory of each lane in every pair, lane 0 on the west.
proc slot_of {memory} {
    set lane [dict get $memory lane]
    set index [dict get $memory index]
    if {[dict get $memory kind] eq "session"} {
        return [list [expr {$lane == 0 ? "north" : "south"}] $index]
    }
    return [list middle [expr {2 * $index + $lane}]]
}

set placed {}
foreach memory [find_memories] {
    lassign [slot_of $memory] row slot
    set pair [expr {$slot / 2}]
    set side [expr {$slot % 2}]
    set x [expr {$west_strip + $pair * $pair_width + $side * ($memory_width + $channel_width)}]
    set orient [lindex [dict get $row_orient $row] $side]
    set name [[dict get $memory inst] getName]
    if {[dict exists $placed $row,$slot]} {
        error "$name and [dict get $placed $row,$slot] both fall in row $row slot $slot"
    }
    dict set placed $row,$slot $name
    set y [on_track [dict get $row_y $row] $orient]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
if {[dict size $placed] != 24} {
    error "found [dict size $placed] memories of $memory_master, not 24"
}

# Each macro must sit inside the core after place_macro has put it on its tracks.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < 0 || [$box yMin] < [dbu $core_bottom] || [$box xMax] > [dbu $width] || [$box yMax] > [dbu $core_top]} {
        error "[$inst getName] lies outside the core after placement"
    }
    $inst setPlacementStatus FIRM
}

# Rows stop short of the memories, and pieces narrower than a tap's reach are dropped.
cut_rows -halo_width_x $memory_halo -halo_width_y $memory_halo -row_min_width $row_min_width

# CHANNEL KEEP-OUTS
# No cell goes into a pin channel, because rows this short would get no tap. Soft blockages
# at the open ends keep the placer from crowding the channel's mouth. A channel runs from
# each memory whose pins face east to the memory that faces it.
set memory_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memory_boxes [list [$inst getOrient] [$inst getBBox]]
    }
}
foreach west $memory_boxes {
    lassign $west orient box
    if {$orient ni {MY R180}} continue
    foreach east $memory_boxes {
        lassign $east other partner
        if {$other in {MY R180} || abs([$partner xMin] - [$box xMax] - [dbu $channel_width]) > 2 || abs([$partner yMin] - [$box yMin]) > [dbu 1.0]} continue
        set x0 [$box xMax]
        set x1 [$partner xMin]
        set y0 [expr {min([$box yMin], [$partner yMin])}]
        set y1 [expr {max([$box yMax], [$partner yMax])}]
        odb::dbBlockage_create $block $x0 $y0 $x1 $y1
        if {$y0 > [dbu $core_bottom]} {
            [odb::dbBlockage_create $block $x0 [expr {$y0 - [dbu $mouth_depth]}] $x1 $y0] setSoft
        }
        if {$y1 < [dbu $core_top]} {
            [odb::dbBlockage_create $block $x0 $y1 $x1 [expr {$y1 + [dbu $mouth_depth]}]] setSoft
        }
    }
}

# EAST CORNERS
# The east strip beside rows N and S is a pocket that only the band's edge can reach, so
# it takes few cells. Logic placed there, such as the rewrite, pulls hundreds of wires
# through the strip's narrow width and overflows it.
set memory_right 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set memory_right [expr {max($memory_right, [um [[$inst getBBox] xMax]])}]
    }
}
set south_top [expr {[dict get $row_y south] + $memory_height}]
set north_bottom [dict get $row_y north]
create_blockage -region [list $memory_right $core_bottom $width $south_top] -soft
create_blockage -region [list $memory_right $north_bottom $width $core_top] -soft

# Beside row M the strip lies between the two lanes' output windows, and every net of a cell
# placed there leaves through its short ends. Its density is held down, so that those ends
# keep tracks for the lanes' own wires. The blockage stops short of the rows' ends, where the
# end caps stand.
set middle_bottom [dict get $row_y middle]
create_blockage -region [list [expr {$memory_right + $memory_halo + 1.0}] $middle_bottom [expr {$width - 1.0}] \
    [expr {$middle_bottom + $memory_height}]] -max_density $east_middle_density

save_stage
