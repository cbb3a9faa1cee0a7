source flow/common.tcl
load_routed_stage
set block [ord::get_db_block]
set corner $::env(SIGNOFF_CORNER)
set mode $::env(SIGNOFF_MODE)

# CLOCK TRANSITION
# The specification holds clock nets to 60 ps of transition, which the constraints set as the
# clock-path limit of every clock. Every pin on the clock network, from the clk_core and
# clk_ahb ports through the tree buffers and clock gates to the registers' and memories'
# clock pins, is read at this corner and mode on the routes' own extraction, and each must
# stay within that limit.

# PARASITICS
# Only routed wires are judged: a layout without routes fails the check.
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
if {!$wired} {
    error "no routed net in $::env(EMAP_IN)"
}
extract_routes $reports/clock_slew_check.$mode.$corner.spef
puts "INFO  [file tail $::env(EMAP_IN)] in $mode at $corner, parasitics extracted from $wired routed nets"

set limit [overlay_limit clock_path]
set nets [concat $clock_pin_nets $clock_trunk_nets $clock_leaf_nets]
if {![llength $clock_trunk_nets] || ![llength $clock_leaf_nets]} {
    error "no clock tree in $::env(EMAP_IN): [llength $clock_trunk_nets] trunk and [llength $clock_leaf_nets] leaf nets"
}

# Each pin's slew is the larger of its rising and falling transitions at their worst.
set count 0
set over {}
set worst {}
foreach net $nets {
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins $name]
        if {[llength $pin] != 1} {
            error "no single timing pin for $name"
        }
        set slews {}
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {![string is double -strict $value]} {
                error "no $property at $name: '$value'"
            }
            lappend slews $value
        }
        set slew [tcl::mathfunc::max {*}$slews]
        incr count
        if {$slew > $limit} {
            lappend over [list $name $slew]
        }
        if {![llength $worst] || $slew > [lindex $worst 1]} {
            set worst [list $name $slew]
        }
    }
}
if {!$count} {
    error "no pin on the [llength $nets] clock nets"
}

foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    puts [format "INFO  over the limit: %s %.2f ps" {*}$entry]
}
lassign $worst name slew
puts [format "%s  clock transition in %s at %s: %d of %d pins on %d clock nets over %.1f ps; worst %s %.2f ps" \
    [expr {[llength $over] ? "FAIL" : "PASS"}] $mode $corner [llength $over] $count [llength $nets] $limit \
    [string map {\\ {}} $name] $slew]
exit [expr {[llength $over] > 0}]
