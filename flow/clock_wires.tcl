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
set def_file $::env(EMAP_DEF)
set channel [open $def_file r]
set text [read $channel]
close $channel
if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units]} {
    error "$def_file has no distance units"
}
set start [string first "\nNETS " $text]
set stop [string first "\nEND NETS" $text $start]
if {$start < 0 || $stop < 0} {
    error "$def_file has no NETS section"
}
set length {}
set routed {}
foreach statement [split [string range $text $start $stop] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> net_name]} continue
    set net_name [string map {\\ {}} $net_name]
    if {![dict exists $kind $net_name]} continue
    dict set routed $net_name 0
    regsub -all {\s(ROUTED|NEW|FIXED|COVER)\s} $statement "\n\\1 " statement
    foreach segment [split $statement \n] {
        if {![regexp {^(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $segment -> layer]} continue
        dict incr routed $net_name
        if {[string match *RECT* $segment]} continue
        # DEF lets a wire go on past a via on the via's other layer. The router writes one
        # segment a line, so such a wire is refused rather than charged to the wrong layer.
        if {[regexp {\)\s*[A-Za-z_]\S*\s*\(} $segment]} {
            error "$net_name goes on past a via in $def_file, which is not read: [string trim $segment]"
        }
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

# Every clock net of the database must be routed in the DEF, or its wire would count as none.
set unrouted {}
foreach net_name [dict keys $kind] {
    if {![dict exists $routed $net_name] || [dict get $routed $net_name] == 0} {
        lappend unrouted $net_name
    }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] clock nets have no route in $def_file, such as [lrange $unrouted 0 4]"
}
if {![llength $trunk_nets]} {
    error "no clock trunk net found in $::env(EMAP_IN)"
}

# REPORT
# Trunk wire below the trunk layers is flagged beyond the allowance for pin access at each
# of the net's terminals. The net from the pin to the root is held to the pin's layer, and
# leaf wire to the leaf layers, alike.
set layers [lmap layer [[ord::get_db_tech] getLayers] { expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]} }]
set low_trunk {}
foreach layer $layers {
    if {$layer eq [lindex $::clock_trunk_layers 0]} break
    lappend low_trunk $layer
}
set totals {}
set flagged {}
set leaf_flagged {}
set low_total 0.0
set leaf_total 0.0
dict for {net_name net_kind} $kind {
    set low 0.0
    if {[dict exists $length $net_name]} {
        dict for {layer microns} [dict get $length $net_name] {
            dict set totals $net_kind $layer [expr {([dict exists $totals $net_kind $layer] ? [dict get $totals $net_kind $layer] : 0.0) + $microns}]
            switch $net_kind {
                pin { set held [expr {$layer ne $clock_pin_layer}] }
                trunk { set held [expr {$layer in $low_trunk}] }
                leaf { set held [expr {$layer ni $::clock_leaf_layers}] }
            }
            if {$held} {
                set low [expr {$low + $microns}]
            }
        }
    }
    set allowance [expr {$clock_pin_access * [dict get $terminals $net_name]}]
    if {$net_kind eq "leaf"} {
        set leaf_total [expr {$leaf_total + $low}]
        if {$low > $allowance} {
            lappend leaf_flagged [format "%-40s %-6s %8.1f um off its layers, allowance %.1f um" $net_name $net_kind $low $allowance]
        }
        continue
    }
    set low_total [expr {$low_total + $low}]
    if {$low > $allowance} {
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
set leaf_span "[lindex $::clock_leaf_layers 0] to [lindex $::clock_leaf_layers end]"
puts $out "[llength $flagged] trunk nets with wire below [lindex $::clock_trunk_layers 0] beyond pin access"
puts $out "[llength $leaf_flagged] leaf nets with wire off $leaf_span beyond pin access"
foreach line [concat $flagged $leaf_flagged] {
    puts $out "FLAG  $line"
    puts "FLAG  $line"
}

# VERDICT
set ok [expr {[llength $flagged] == 0 && [llength $leaf_flagged] == 0}]
set verdict [format "%s  %d of %d clock pin and trunk nets in %s with wire below %s beyond pin access (%.1f um off their layers in all), and %d of %d leaf nets with wire off %s beyond it (%.1f um), %.1f um allowed a terminal" \
    [expr {$ok ? "PASS" : "FAIL"}] [llength $flagged] [expr {[llength $pin_nets] + [llength $trunk_nets]}] [file tail $def_file] \
    [lindex $::clock_trunk_layers 0] $low_total [llength $leaf_flagged] [llength $leaf_nets] $leaf_span $leaf_total $clock_pin_access]
puts $out $verdict
close $out
puts $verdict
exit [expr {!$ok}]
