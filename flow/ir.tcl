source flow/common.tcl
load_stage

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ESTIMATED LOAD
# Cell power is spread over the placed cells by area. On the floorplan, before any cell is
# placed, each row's share by length is drawn through its taps and end caps instead. Each
# memory draws its own share.
set memories {}
set cells {}
set row_taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend memories $inst
    } elseif {![$inst isPlaced]} {
        odb::dbInst_destroy $inst
    } elseif {[$master getName] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend row_taps [$box yMin] [list [$box xMin] $inst]
    } elseif {![string match FILL* [$master getName]]} {
        lappend cells $inst
    }
}
set cell_mw [expr {$power_total_mw - [llength $memories] * $power_memory_mw}]

if {[llength $cells]} {
    set area 0.0
    foreach inst $cells {
        set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
    foreach inst $cells {
        set share [expr {[[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $area}]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_mw * 1e-3 * $share}]
    }
    set loaded "[llength $cells] placed cells"
} else {
    set row_length 0
    foreach row [$block getRows] {
        set row_length [expr {$row_length + [[$row getBBox] dx]}]
    }
    set taps 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set mine {}
        foreach entry [dict get $row_taps [$box yMin]] {
            lassign $entry x inst
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                lappend mine $inst
            }
        }
        set row_mw [expr {$cell_mw * [$box dx] / $row_length}]
        foreach inst $mine {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$row_mw * 1e-3 / [llength $mine]}]
            incr taps
        }
    }
    set loaded "$taps taps"
}
foreach inst $memories {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_memory_mw * 1e-3}]
}

# RESISTANCE
# The kit's LEF gives the layers no resistance, so each layer and cut takes the kit's
# figure, in ohms a square or a cut.
dict for {layer ohms} $ir_ohms {
    [$tech findLayer $layer] setResistance $ohms
}

# SOURCES
# Each rail is fed at pad-wide points on its M9 straps, on a grid no coarser than the
# chip's bump pitch. The two rails' grids are offset by half a pitch in both directions,
# as bumps of alternate nets are. A point is the square of its strap's width.
proc strap_centres {net} {
    set centres {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend centres [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box dx]]]
        }
    }
    return [lsort -unique -real -index 0 $centres]
}

set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set columns [expr {int(ceil($width / $source_pitch))}]
set rows [expr {int(ceil($height / $source_pitch))}]
set sources {}
foreach net {VDD VSS} shift {0.25 0.75} {
    set straps [strap_centres $net]
    set points {}
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {($column + $shift) * $width / $columns}]
        set nearest [lindex $straps 0]
        foreach strap $straps {
            if {abs([lindex $strap 0] - $x) < abs([lindex $nearest 0] - $x)} {
                set nearest $strap
            }
        }
        for {set row 0} {$row < $rows} {incr row} {
            lassign $nearest strap_x strap_width
            set y [expr {($row + $shift) * $height / $rows}]
            set y [expr {min(max($y, $strap_width / 2), $height - $strap_width / 2)}]
            lappend points [list $strap_x $y $strap_width]
        }
    }
    dict set sources $net $points
}

# Sign-off's configuration takes the points as power.sources, so they are written as its
# TOML table, in microns.
set toml [open $build/power_sources.toml w]
puts $toml "\[power\]"
dict for {net points} $sources {
    puts $toml "sources.$net = \["
    foreach point $points {
        puts $toml [format "    \[\"M9\", %.3f, %.3f\]," {*}[lrange $point 0 1]]
    }
    puts $toml "\]"
}
close $toml

# The solver feeds a net over its pins, so the M9 straps become plain wires here and the
# points become the pins. This session is not saved.
proc feed_at {net points} {
    set block [ord::get_db_block]
    set net_object [$block findNet $net]
    set layer [[ord::get_db_tech] findLayer M9]
    foreach bterm [$net_object getBTerms] {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
    set bterm [lindex [$net_object getBTerms] 0]
    set pin [odb::dbBPin_create $bterm]
    foreach point $points {
        lassign $point x y side
        odb::dbBox_create $pin $layer [dbu [expr {$x - $side / 2}]] [dbu [expr {$y - $side / 2}]] [dbu [expr {$x + $side / 2}]] [dbu [expr {$y + $side / 2}]]
    }
    $pin setPlacementStatus FIRM
}

# DROP
set report [open $::env(EMAP_OUT) w]
puts $report [format "load: %.1f mW in cells over %s, %.1f mW in each of %d memories, at %.2f V" $cell_mw $loaded $power_memory_mw [llength $memories] $ir_supply_volts]
puts $report [format "sources: %d a rail, %d x %d on M9, %.1f um apart at most" [llength [dict get $sources VDD]] $columns $rows [expr {max($width / $columns, $height / $rows)}]]
puts $report [format "%-4s %8s %10s %8s" rail volts drop_mv drop_pct]
foreach {net volts} [list VDD $ir_supply_volts VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
}
foreach {net volts} [list VDD $ir_supply_volts VSS 0.0] {
    feed_at $net [dict get $sources $net]
    set file $reports/ir_$net.csv
    analyze_power_grid -net $net -voltage_file $file
    set worst 0.0
    set channel [open $file r]
    gets $channel
    while {[gets $channel line] >= 0} {
        set value [lindex [split $line ,] end]
        if {![string is double -strict $value]} continue
        set worst [expr {max($worst, abs($value - $volts))}]
    }
    close $channel
    puts $report [format "%-4s %8.3f %10.2f %8.2f" $net $volts [expr {$worst * 1e3}] [expr {100.0 * $worst / $ir_supply_volts}]]
}
close $report
