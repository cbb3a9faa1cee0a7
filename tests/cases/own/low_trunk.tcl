source flow/common.tcl
read_db $::env(EMAP_IN)

# TRUNK NETS
lassign [clock_nets] pin_nets trunk_nets leaf_nets
set trunk {}
foreach net $trunk_nets {
    dict set trunk [string map {\\ {}} [$net getName]] 1
}

# LONGEST TRUNK WIRE ON M6 AND M7
set channel [open $::env(EMAP_DEF) r]
set text [read $channel]
close $channel
set start [string first "\nNETS " $text]
set stop [string first "\nEND NETS" $text $start]
if {$start < 0 || $stop < 0} {
    error "$::env(EMAP_DEF) has no NETS section"
}
set at $start
set longest 0
foreach statement [split [string range $text $start $stop] ";"] {
    set offset $at
    set at [expr {$at + [string length $statement] + 1}]
    if {![regexp {^\s*-\s+(\S+)} $statement -> net_name]} continue
    if {![dict exists $trunk [string map {\\ {}} $net_name]]} continue
    set upper 0
    foreach {- x y next_x next_y} [regexp -all -inline {(?:ROUTED|NEW)\s+M[67]\s+(?:TAPER\s+)?\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)} $statement] {
        set upper [expr {$upper + ($next_x eq "*" ? 0 : abs($next_x - $x)) + ($next_y eq "*" ? 0 : abs($next_y - $y))}]
    }
    if {$upper > $longest} {
        set longest $upper
        set chosen [list $net_name $offset [string length $statement] $statement]
    }
}
if {$longest == 0} {
    error "no trunk net of $::env(EMAP_IN) has wire on M6 or M7 in $::env(EMAP_DEF)"
}

# MOVE TO M3
# Vias keep their names. The check reads only the layer of each wire.
lassign $chosen net_name offset size statement
regsub -all {(ROUTED|NEW)(\s+)M[67](\s)} $statement {\1\2M3\3} moved
set channel [open $::env(EMAP_OUT) w]
puts -nonewline $channel [string replace $text $offset [expr {$offset + $size - 1}] $moved]
close $channel
regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units
puts [format "BROKEN  %.1f um of %s moved from M6 and M7 to M3" [expr {double($longest) / $units}] $net_name]
