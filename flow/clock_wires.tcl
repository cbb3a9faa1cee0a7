source flow/common.tcl
load_stage
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# CLOCK NETS BY KIND
lassign [clock_nets] pin_nets trunk_nets leaf_nets
set kind {}
set terminals {}
foreach {name nets} [list pin $pin_nets trunk $trunk_nets leaf $leaf_nets] {
    foreach net $nets {
        set net_name [string map {\\ {}} [$net getName]]
        dict set kind $net_name $name
        dict set terminals $net_name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    }
}

# WIRE BY LAYER FROM THE DEF
# Each routed segment runs from point to point on one layer. Vias and patches add no length.
set channel [open $::env(EMAP_DEF) r]
set text [read $channel]
close $channel
regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units
set start [string first "\nNETS " $text]
set stop [string first "\nEND NETS" $text $start]
set length {}
foreach statement [split [string range $text $start $stop] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> net_name]} continue
    set net_name [string map {\\ {}} $net_name]
    if {![dict exists $kind $net_name]} continue
    regsub -all {\s(ROUTED|NEW|FIXED|COVER)\s} $statement "\n\\1 " statement
    foreach segment [split $statement \n] {
        if {![regexp {^(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $segment -> layer]} continue
        if {[string match *RECT* $segment]} continue
        set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $segment]
        set last {}
        foreach {- x y} $points {
            if {[llength $last]} {
                lassign $last last_x last_y
                if {$x eq "*"} { set x $last_x }
                if {$y eq "*"} { set y $last_y }
                dict set length $net_name $layer [expr {([dict exists $length $net_name $layer] ? [dict get $length $net_name $layer] : 0.0) + (abs($x - $last_x) + abs($y - $last_y)) / double($units)}]
            }
            set last [list $x $y]
        }
    }
}

# REPORT
# Trunk wire below the trunk layers is flagged beyond the allowance for pin access at each
# of the net's terminals. The net from the pin to the root is held to the pin's layer alike.
set layers [lmap layer [[ord::get_db_tech] getLayers] { expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]} }]
set low_trunk {}
foreach layer $layers {
    if {$layer eq [lindex $::clock_trunk_layers 0]} break
    lappend low_trunk $layer
}
set totals {}
set flagged {}
dict for {net_name net_kind} $kind {
    set low 0.0
    if {[dict exists $length $net_name]} {
        dict for {layer microns} [dict get $length $net_name] {
            dict set totals $net_kind $layer [expr {([dict exists $totals $net_kind $layer] ? [dict get $totals $net_kind $layer] : 0.0) + $microns}]
            set held [expr {$net_kind eq "pin" ? $layer ne $clock_pin_layer : $layer in $low_trunk}]
            if {$net_kind ne "leaf" && $held} {
                set low [expr {$low + $microns}]
            }
        }
    }
    set allowance [expr {$clock_pin_access * [dict get $terminals $net_name]}]
    if {$net_kind ne "leaf" && $low > $allowance} {
        lappend flagged [format "%-40s %-6s %8.1f um below its layers, allowance %.1f um" $net_name $net_kind $low $allowance]
    }
}

set out [open $::env(EMAP_OUT) w]
puts $out [format "%-6s %s" kind [join [lmap layer $layers { format %9s $layer }] ""]]
foreach net_kind {pin trunk leaf} {
    set row [format "%-6s" $net_kind]
    foreach layer $layers {
        append row [format %9.1f [expr {[dict exists $totals $net_kind $layer] ? [dict get $totals $net_kind $layer] : 0.0}]]
    }
    puts $out $row
}
puts $out ""
puts $out [format "%d pin, %d trunk and %d leaf nets, wire in um" [llength $pin_nets] [llength $trunk_nets] [llength $leaf_nets]]
puts $out "[llength $flagged] trunk nets with wire below [lindex $::clock_trunk_layers 0] beyond pin access"
foreach line $flagged {
    puts $out "FLAG  $line"
}
close $out
