source flow/common.tcl
load_stage

set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die xMax]]

proc is_register {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Registers whose data pin sees a port of the group through at most one gate.
proc input_registers {ports} {
    set found {}
    foreach bterm $ports {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                dict set found $inst 1
                continue
            }
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                foreach load [[$out getNet] getITerms] {
                    if {[is_register [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
                        dict set found [$load getInst] 1
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

# Registers that drive a port of the group through at most one gate.
proc output_registers {ports} {
    set found {}
    foreach bterm $ports {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set from [driver $net]
        if {$from eq "NULL"} continue
        set inst [$from getInst]
        if {[is_register $inst]} {
            dict set found $inst 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set source [driver [$iterm getNet]]
            if {$source ne "NULL" && [is_register [$source getInst]]} {
                dict set found [$source getInst] 1
            }
        }
    }
    return [dict keys $found]
}

proc lane_ports {pattern lane} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![regexp "^($pattern)\\\[(\\d+)\\\]\$" $name -> bus bit]} continue
        set lane_width [dict get {hin_valid 1 hout_valid 1 hin_data 640 hout_data 640 hout_cmd 32} $bus]
        if {$bit / $lane_width == $lane} {
            lappend found $bterm
        }
    }
    return $found
}

proc pin_span {ports} {
    set low 1e9
    set high -1e9
    foreach bterm $ports {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set low [expr {min($low, [um [$box yMin]])}]
        set high [expr {max($high, [um [$box yMax]])}]
    }
    return [list $low $high]
}

# PORT REGISTER REGIONS
# The first and last registers of each lane stand in a column along their own pins, as
# deep as their area needs at the region density. Other cells may share the column.
set lanes 0
while {[llength [lane_ports hin_valid $lanes]]} {
    incr lanes
}
set report [open $reports/regions.txt w]
puts $report [format "%-16s %9s %17s %8s" region registers y_um depth_um]
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach {side patterns} {west hin_valid|hin_data east hout_valid|hout_data|hout_cmd} {
        set ports [lane_ports $patterns $lane]
        set registers [expr {$side eq "west" ? [input_registers $ports] : [output_registers $ports]}]
        if {![llength $registers]} {
            error "no registers at the $side ports of lane $lane"
        }
        set area 0.0
        foreach inst $registers {
            set master [$inst getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        lassign [pin_span $ports] low high
        set low [expr {max(0.0, $low - $port_region_margin)}]
        set high [expr {$high + $port_region_margin}]
        set depth [expr {ceil($area / (($high - $low) * $port_region_density))}]
        set x0 [expr {$side eq "west" ? 0.0 : $width - $depth}]

        set name "lane${lane}_$side"
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region [dbu $x0] [dbu $low] [dbu [expr {$x0 + $depth}]] [dbu $high]
        set group [odb::dbGroup_create $region $name]
        foreach inst $registers {
            $group addInst $inst
        }
        puts $report [format "%-16s %9d %8.1f-%8.1f %8.1f" $name [llength $registers] $low $high $depth]
    }
}

# DELAY LINE COLUMNS
# The vector banks of each lane stand in columns across the lane's band, in stage order
# from the input column to the output column, so that each bank's wire runs one step
# east. The placer otherwise scatters the banks, which carry no logic, over the band and
# the strips' corners.
set height [um [$die yMax]]
set edges {north_low 1e9 middle_low 1e9 middle_high 0 south_high 0}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set low [um [$box yMin]]
    set high [um [$box yMax]]
    set middle [expr {($low + $high) / 2}]
    if {$middle > 2 * $height / 3} {
        dict set edges north_low [expr {min([dict get $edges north_low], $low)}]
    } elseif {$middle > $height / 3} {
        dict set edges middle_low [expr {min([dict get $edges middle_low], $low)}]
        dict set edges middle_high [expr {max([dict get $edges middle_high], $high)}]
    } else {
        dict set edges south_high [expr {max([dict get $edges south_high], $high)}]
    }
}
set bands [list \
    [list [dict get $edges middle_high] [dict get $edges north_low]] \
    [list [dict get $edges south_high] [dict get $edges middle_low]]]

set banks {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {lane\[(\d+)\]\.u_lane\.u_delay\.g_bank\[(\d+)\]\.} $name -> lane bank] && [is_register $inst]} {
        dict lappend banks $lane,$bank $inst
    }
}

for {set lane 0} {$lane < $lanes} {incr lane} {
    lassign [lindex $bands $lane] band_low band_high
    set band_low [expr {$band_low + $memory_halo}]
    set band_high [expr {$band_high - $memory_halo}]

    # The band's edge along the lane's session row is kept for the candidate registers.
    if {$lane == 0} {
        set band_high [expr {$band_high - $candidate_reserve}]
    } else {
        set band_low [expr {$band_low + $candidate_reserve}]
    }
    set bank_count 0
    while {[dict exists $banks $lane,[expr {$bank_count + 1}]]} {
        incr bank_count
    }
    set first [expr {$port_region_margin + $delay_column_inset}]
    set last [expr {$width - $port_region_margin - $delay_column_inset}]
    for {set bank 2} {$bank <= $bank_count} {incr bank} {
        set registers [dict get $banks $lane,$bank]
        set area 0.0
        foreach inst $registers {
            set master [$inst getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        set column [expr {ceil($area / (($band_high - $band_low) * $delay_column_density))}]
        set centre [expr {$first + ($last - $first) * ($bank - 1) / double($bank_count)}]
        set x0 [expr {$centre - $column / 2}]
        set name "lane${lane}_bank$bank"
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region [dbu $x0] [dbu $band_low] [dbu [expr {$x0 + $column}]] [dbu $band_high]
        set group [odb::dbGroup_create $region $name]
        foreach inst $registers {
            $group addInst $inst
        }
        puts $report [format "%-16s %9d %8.1f-%8.1f %8.1f" $name [llength $registers] $band_low $band_high $column]
    }
}


# CANDIDATE REGISTERS
# Each session memory's candidate and key registers and its half select stand in a box
# under the memory's pin edge, at the band's side, because its read data leave at the far
# end of the macro and the placer otherwise pulls these registers into the strips'
# corners beside the row.
set candidates {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![is_register $inst]} continue
    if {[regexp {lane\[(\d+)\]\.u_lane\.u_session_lookup\.(?:g_candidate\[(\d+)\]\.|half_6\[(\d+)\])} $name -> lane group select]} {
        dict lappend candidates $lane,$group$select $inst
    }
}
foreach memory [find_memories] {
    if {[dict get $memory kind] ne "session"} continue
    set lane [dict get $memory lane]
    set index [dict get $memory index]
    if {![dict exists $candidates $lane,$index]} continue
    set registers [dict get $candidates $lane,$index]
    set inst [dict get $memory inst]
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set edge [um [expr {$pins_east ? [$box xMax] : [$box xMin]}]]
    set x0 [expr {$pins_east ? $edge - $candidate_width : $edge}]
    set area 0.0
    foreach register $registers {
        set master [$register getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set depth [expr {ceil($area / ($candidate_width * $candidate_density))}]
    if {$depth > $candidate_reserve} {
        error "the candidate registers of [$inst getName] need $depth um, over the reserve of $candidate_reserve um"
    }
    if {[um [$box yMin]] > $height / 2} {
        set y1 [expr {[um [$box yMin]] - $memory_halo}]
        set y0 [expr {$y1 - $depth}]
    } else {
        set y0 [expr {[um [$box yMax]] + $memory_halo}]
        set y1 [expr {$y0 + $depth}]
    }
    set name "lane${lane}_candidate$index"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu [expr {$x0 + $candidate_width}]] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach register $registers {
        $group addInst $register
    }
    puts $report [format "%-16s %9d %8.1f-%8.1f %8.1f" $name [llength $registers] $y0 $y1 $candidate_width]
}
close $report

save_stage
