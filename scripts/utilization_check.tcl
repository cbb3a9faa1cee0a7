read_db $::env(EMAP_IN)
set block [ord::get_db_block]
set stage $::env(EMAP_UTILIZATION)
set target 66.0
set tolerance 0.5

# AREA
# Standard cells, taps and memories count. Fill and decaps are left out, as in sign-off.
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set used 0.0
set memories 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    if {![string match CORE* $type] && $type ne "BLOCK"} {
        error "[$inst getName] is of class $type, which the utilization does not place"
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {$type eq "BLOCK"} {
        incr memories
    } else {
        incr cells
    }
}
if {$core_area <= 0 || $memories == 0 || $cells == 0} {
    error "$::env(EMAP_IN) has no core, memories or cells"
}
set utilization [expr {100.0 * $used / $core_area}]
set figure [format "%.2f%% (%.0f um2 of cells, taps and %d memories in %.0f um2 of core)" $utilization $used $memories $core_area]

# VERDICT
# The outline rounds up to whole sites and rows and counts taps before they exist, so the
# scan-inserted netlist may sit a little off the target.
# The outline was frozen at RTL freeze, and a netlist that shrank after it starts under the
# target in that outline.
set settings [open flow/settings.tcl r]
regexp {set frozen_outline \{([\d.]+) ([\d.]+)\}} [read $settings] -> frozen_width frozen_height
close $settings
set die [$block getDieArea]
set frozen [expr {[info exists frozen_width] && abs([$die dx] / double($micron) - $frozen_width) < 0.001 && abs([$die dy] / double($micron) - $frozen_height) < 0.001}]
switch $stage {
    start {
        set ok [expr {abs($utilization - $target) <= $tolerance || ($frozen && $utilization < $target)}]
        puts "[expr {$ok ? "PASS" : "FAIL"}]  starting utilization $figure, target $target% within $tolerance[expr {$frozen ? ", or under it in the frozen outline" : ""}]"
        exit [expr {!$ok}]
    }
    placed {
        puts "INFO  utilization of [file tail $::env(EMAP_IN)] $figure"
    }
    default {
        error "EMAP_UTILIZATION is start or placed, not $stage"
    }
}
