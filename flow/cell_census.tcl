read_db $::env(EMAP_IN)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SYNTHESIZED INSTANCES
# Names as the netlist gives them, without the escapes that the database adds.
set synthesized {}
set channel [open $::env(EMAP_NETLIST) r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s+([A-Za-z]\w*)\s+\\?(\S+)\s+\($} $line -> master name] && $master ni {module input output wire}} {
        dict set synthesized $name 1
    }
}
close $channel

proc plain {name} {
    return [string map {\\ {}} $name]
}

# The cell behind which a cell's only input sits, through any buffers: a flop, a memory, a
# port, logic, or nothing for a cell with more inputs.
proc source_kind {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        return ""
    }
    set net [[lindex $inputs 0] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set from ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set from [$iterm getInst]
            }
        }
        if {$from eq ""} {
            return ""
        }
        set master [$from getMaster]
        if {[$master isBlock]} {
            return memory
        }
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            return flop
        }
        if {![string match BUF* [$master getName]]} {
            return logic
        }
        foreach iterm [$from getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return logic
}

# CLASSES
# Cells that synthesis made keep their names through the flow. Every other cell is named by
# the step that added it, and its class is the name without the number.
set count {}
set area {}
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [plain [$inst getName]]
    if {[string match FILL* $master_name] || [string match DECAP* $master_name]} {
        incr fillers
        continue
    }
    if {[$master isBlock]} {
        set class memory
    } elseif {[string match TAPCELL* $master_name]} {
        set class tap
    } elseif {[dict exists $synthesized $name]} {
        if {[string match SDF* $master_name] || [string match DFF* $master_name]} {
            set class "synthesis flop"
        } elseif {[string match ICG* $master_name]} {
            set class "synthesis clock gate"
        } elseif {[string match TIE* $master_name]} {
            set class "synthesis tie"
        } elseif {[string match INV* $master_name]} {
            set class "synthesis inverter after [source_kind $inst]"
        } else {
            set class "synthesis logic"
        }
    } else {
        regsub {[_0-9]+$} $name {} prefix
        if {[string match clkbuf* $name] || [string match clk_core_* $name] || [string match clkload* $name]} {
            set prefix "clock tree buffer"
        } elseif {[string match scan_enable* $name]} {
            set prefix "scan enable tree"
        } elseif {[string match hold* $name]} {
            set prefix hold
        } elseif {[string match TIE* $master_name]} {
            set prefix "tie"
        }
        set kind [expr {[string match INV* $master_name] ? "inverter" : ([string match BUF* $master_name] ? "buffer" : "gate")}]
        set class "added $prefix $kind"
        if {$kind ne "gate" && $prefix ni {"clock tree buffer" "scan enable tree" input output}} {
            append class " after [source_kind $inst]"
        }
    }
    dict incr count $class
    dict set area $class [expr {([dict exists $area $class] ? [dict get $area $class] : 0.0) + \
        double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

set out [open $::env(EMAP_OUT) w]
set cells 0
set cell_area 0.0
dict for {class number} $count {
    if {$class in {memory tap}} continue
    incr cells $number
    set cell_area [expr {$cell_area + [dict get $area $class]}]
}
puts $out [format "%s: %d cells, %.1f um2, without memories, taps and %d fillers" [file tail $::env(EMAP_IN)] $cells $cell_area $fillers]
foreach class [lsort [dict keys $count]] {
    puts $out [format "%-48s %8d %10.1f" $class [dict get $count $class] [dict get $area $class]]
}
close $out
