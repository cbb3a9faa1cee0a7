source flow/common.tcl
load_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set corner $::env(SIGNOFF_CORNER)

# PARASITICS
# Extracted where the design is routed, else from the global routes or the placement.
set wired 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wired
    } elseif {!$guided && [llength [$net getGuides]]} {
        set guided 1
    }
}
if {$wired} {
    set spef $reports/clock_check.$corner.spef
    extract_routes $spef
    set parasitics "extracted from $wired routed nets"
} elseif {$guided} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "INFO  [file tail $::env(EMAP_IN)] at $corner, parasitics $parasitics"

# Arrival of a clock's rising edge at a pin, midway between early and late, as the
# constraints take the register mean.
proc arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# REGISTER TREES
# Memories and clock gates are no sinks of the register tree and stay out of its mean.
set means {}
foreach clock {clk_core clk_ahb} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
        lappend arrivals [arrival $clock $pin]
    }
    if {![llength $arrivals]} {
        error "$clock reaches no register"
    }
    lassign [spread $arrivals] earliest mean latest
    dict set means $clock $mean
    puts [format "INFO  %-8s %6d registers, insertion delay %.1f ps mean, %.1f to %.1f ps, skew %.1f ps" \
        $clock [llength $arrivals] $mean $earliest $latest [expr {$latest - $earliest}]]
}

# MEMORY BRANCH
set offsets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    dict set offsets [string map {\\ {}} $name] [expr {[dict get $means clk_core] - [arrival clk_core [get_pins $name/clk]]}]
}
if {![dict size $offsets]} {
    error "no memory in $::env(EMAP_IN)"
}
lassign [spread [dict values $offsets]] least mean most
set first [lindex [lsort -real -stride 2 -index 1 $offsets] 0]
set figure [format "%d memories clocked %.1f to %.1f ps before the register mean, least at %s" [dict size $offsets] $least $most $first]

# Only the fast corner is judged. Each memory must be clocked early enough that every one of
# its inputs keeps memory_hold_margin of hold slack at FF: the lead that its own paths need is
# its lead less that slack plus the margin. The data into some memories arrives 90 ps after
# the register mean and into others 28 ps, so no single lead fits them all.
if {$corner eq "FF"} {
    set ok 1
    set worst {}
    dict for {name lead} $offsets {
        set slack 1e9
        foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "direction == input"] {
            if {[get_name $pin] eq "clk"} continue
            set pin_slack [get_property $pin slack_min]
            if {$pin_slack ne "" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        if {$slack == 1e9} {
            error "no timed input on $name"
        }
        set need [expr {$lead - $slack + $memory_hold_margin}]
        puts [format "INFO  %-60s lead %6.1f ps, input hold slack %6.1f ps, needs %6.1f ps" $name $lead $slack $need]
        if {$slack < $memory_hold_margin} {
            set ok 0
        }
        if {![llength $worst] || $slack < [lindex $worst 1]} {
            set worst [list $name $slack $lead $need]
        }
    }
    lassign $worst name slack lead need
    puts [format "%s  %s; least input hold slack %.1f ps at %s (lead %.1f ps, needs %.1f ps), at least %.1f ps at FF" \
        [expr {$ok ? "PASS" : "FAIL"}] $figure $slack $name $lead $need $memory_hold_margin]
    exit [expr {!$ok}]
}
puts "INFO  $figure"
