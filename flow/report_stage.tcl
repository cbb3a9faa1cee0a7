source flow/common.tcl
load_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing
# Parasitics from the placement, the global routes or an extracted SPEF file.
set parasitics [expr {[info exists ::env(EMAP_PARASITICS)] ? $::env(EMAP_PARASITICS) : "placement"}]
if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
} else {
    read_spef $parasitics
}

set block [ord::get_db_block]
set corner $::env(SIGNOFF_CORNER)

# AREA, VT MIX AND HOLD CELLS
# Hold cells are the buffers that hold repair names hold*.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
set holds 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + $area}]
    if {[$master isBlock] || [$master getName] eq $tap_master} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr holds
        set hold_area [expr {$hold_area + $area}]
    }
}

set out [open $::env(EMAP_OUT) w]
puts $out [format "corner                %10s" $corner]
puts $out [format "utilization           %10.1f %%" [expr {100.0 * $used / $core_area}]]
puts $out [format "cells                 %10d" $cells]
puts $out [format "SLVT cells            %10.1f %%" [expr {100.0 * $slvt / $cells}]]
puts $out [format "hold cells            %10d, %.1f %% of cell area" $holds [expr {100.0 * $hold_area / $cell_area}]]
puts $out [format "setup WNS             %10.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup TNS             %10.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold WNS              %10.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "hold TNS              %10.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $out [format "slew violations       %10d" [sta::max_slew_violation_count]]
puts $out [format "load violations       %10d" [sta::max_capacitance_violation_count]]

# MEMORY CLOCK LEAD
# Each memory's clock against the registers' mean arrival. At FF the lead must leave the
# memory's inputs memory_hold_margin of hold slack, which the clock check judges.
set register_mean [mean_clock_arrival clk_core]
set leads {}
foreach memory [find_memories] {
    set arrival [clock_arrival [get_pins "[[dict get $memory inst] getName]/clk"]]
    lappend leads [expr {$register_mean - $arrival}]
}
set leads [lsort -real $leads]
puts $out [format "register mean clock   %10.1f ps" $register_mean]
puts $out [format "memory clock lead     %10.1f to %.1f ps" [lindex $leads 0] [lindex $leads end]]
close $out

set prefix [file rootname $::env(EMAP_OUT)]
report_checks -path_delay max -group_path_count 5 -digits 1 > $prefix.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.txt
report_clock_skew -digits 1 > $prefix.skew.txt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $prefix.electrical.txt
