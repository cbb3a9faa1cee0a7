source flow/common.tcl
load_stage

set block [ord::get_db_block]

# ESTIMATED LOAD
# Before placement the cells' power is spread over the rows by length, and each row's share
# is drawn through its taps and end caps. Each memory draws its own share. The unplaced
# cells themselves leave this session.
set memories {}
set row_taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend memories $inst
    } elseif {[$master getName] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend row_taps [$box yMin] [list [$box xMin] $inst]
    } elseif {![$inst isPlaced]} {
        odb::dbInst_destroy $inst
    }
}

set cell_mw [expr {$power_total_mw - [llength $memories] * $power_memory_mw}]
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
foreach inst $memories {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_memory_mw * 1e-3}]
}

# Wire resistance as the placement estimates take it. The kit gives M8 and M9 none.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# SOURCES
# Each rail is fed on its M9 straps at pad-wide points on a grid no coarser than the chip's
# bump pitch, the first half a pitch in from the edge.
proc source_file {net volts} {
    set block [ord::get_db_block]
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    set die [$block getDieArea]
    set width [um [$die xMax]]
    set height [um [$die yMax]]
    set columns [expr {int(ceil($width / $::source_pitch))}]
    set rows [expr {int(ceil($height / $::source_pitch))}]
    set file $::reports/ir_sources_$net.csv
    set channel [open $file w]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {($column + 0.5) * $width / $columns}]
        set nearest [lindex $straps 0]
        foreach strap $straps {
            if {abs($strap - $x) < abs($nearest - $x)} {
                set nearest $strap
            }
        }
        for {set row 0} {$row < $rows} {incr row} {
            puts $channel [format "%.3f, %.3f, %.1f, %.3f" $nearest [expr {($row + 0.5) * $height / $rows}] $::source_size $volts]
        }
    }
    close $channel
    return $file
}

set report [open $::env(EMAP_OUT) w]
puts $report [format "load: %.1f mW in cells over %d taps, %.1f mW in each of %d memories" $cell_mw $taps $power_memory_mw [llength $memories]]
puts $report [format "%-4s %8s %10s %8s" rail volts drop_mv drop_pct]
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    set file $build/reports/ir_$net.csv
    analyze_power_grid -net $net -voltage_file $file -vsrc [source_file $net $volts]
    set worst 0.0
    set channel [open $file r]
    gets $channel
    while {[gets $channel line] >= 0} {
        set value [lindex [split $line ,] end]
        if {![string is double -strict $value]} continue
        set worst [expr {max($worst, abs($value - $volts))}]
    }
    close $channel
    puts $report [format "%-4s %8.3f %10.2f %8.2f" $net $volts [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply_volts}]]
}
close $report
