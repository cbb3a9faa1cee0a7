source flow/common.tcl
load_stage
read_constraints
set_routing
estimate_parasitics -placement

set block [ord::get_db_block]
set prefix $reports/placed

# SETUP AT SS
# Ideal clocks until the tree is built, with the constraints' derates, overlay and uncertainty.
report_worst_slack -max -digits 1 > $prefix.slack.txt
report_wns -digits 1 >> $prefix.slack.txt
report_tns -digits 1 >> $prefix.slack.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $prefix.slack.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $prefix.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt

# AREA AND VT MIX
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set summary [open $prefix.summary.txt w]
puts $summary [format "core area        %10.1f um2" $core_area]
puts $summary [format "placed area      %10.1f um2 (cells, taps and memories)" $used]
puts $summary [format "utilization      %10.1f %%" [expr {100.0 * $used / $core_area}]]
puts $summary [format "cells            %10d" $cells]
puts $summary [format "SLVT cells       %10.1f %%" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "setup WNS at SS  %10.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup TNS at SS  %10.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "slew violations  %10d" [sta::max_slew_violation_count]]
puts $summary [format "load violations  %10d" [sta::max_capacitance_violation_count]]
close $summary

# Sign-off's early check reads the placed layout as DEF.
write_def $build/7_2_detail_place.def

hook placed_report
