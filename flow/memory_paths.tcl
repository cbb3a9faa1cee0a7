source flow/common.tcl
load_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Parasitics from the placement, the global routes or an extracted SPEF file.
set parasitics $::env(EMAP_PARASITICS)
if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
} else {
    read_spef $parasitics
}

# Worst path to each endpoint of a set of pins: the worst slack and its pin, the worst
# slack with the delay of the hold cells on each path taken out, the hold cells on the
# paths, and the earliest arrival at an endpoint.
proc worst_paths {delay_type direction pins} {
    set worst {}
    set bare ""
    set cells {}
    set earliest ""
    foreach path [find_timing_paths -path_delay $delay_type $direction $pins -group_path_count 1000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set delay 0.0
        set before ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set cell [get_full_name [$pin instance]]
            if {[string match hold* $cell] && [get_property $pin direction] eq "output" && $before ne ""} {
                lappend cells $cell
                set delay [expr {$delay + $arrival - $before}]
            }
            set before $arrival
        }
        set without [expr {$delay_type eq "min" ? $slack - $delay : $slack + $delay}]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [regsub {.*/} [get_full_name [get_property $path endpoint]] {}]]
        }
        if {$bare eq "" || $without < $bare} {
            set bare $without
        }
        if {$earliest eq "" || $before < $earliest} {
            set earliest $before
        }
    }
    return [list $worst $bare [llength [lsort -unique $cells]] $earliest]
}

set corner $::env(SIGNOFF_CORNER)
set register_mean [mean_clock_arrival clk_core]
set figures {}
set out [open $::env(EMAP_OUT) w]
puts $out [format "corner %s, register mean %.1f ps; slacks in ps, cells are hold cells on the paths" $corner $register_mean]
puts $out [format "%-22s %6s %8s | %-18s %6s %5s | %-18s | %6s %6s %6s %5s" memory lead earliest \
    "input hold" bare cells "input setup" read "hold" bare cells]

foreach memory [lsort -dictionary [lmap entry [find_memories] { [dict get $entry inst] getName }]] {
    set lead [expr {$register_mean - [clock_arrival [get_pins $memory/clk]]}]

    # INPUTS
    set inputs [get_pins "$memory/addr_in* $memory/wd_in* $memory/ce_in $memory/we_in"]
    lassign [worst_paths min -to $inputs] hold hold_bare hold_cells earliest
    lassign [worst_paths max -to $inputs] setup

    # READ PATHS
    set outputs [get_pins $memory/rd_out*]
    lassign [worst_paths max -through $outputs] read
    lassign [worst_paths min -through $outputs] read_hold read_hold_bare read_hold_cells

    set name [regsub {^g_lane\\\[(\d)\\\]\.u_lane\.u_(session_lookup|list_read)\.u_(\w+)\\\[(\d)\\\]\.u_ram$} $memory {lane \1 \3 \4}]
    puts $out [format "%-22s %6.1f %8.1f | %6.1f %-11s %6.1f %5d | %6.1f %-11s | %6.1f %6.1f %6.1f %5d" $name $lead \
        [expr {$earliest - $register_mean}] {*}$hold $hold_bare $hold_cells {*}$setup \
        [lindex $read 0] [lindex $read_hold 0] $read_hold_bare $read_hold_cells]
    dict set figures $name [dict create lead $lead hold $hold_bare setup [lindex $setup 0] read [lindex $read 0] read_hold $read_hold_bare]
}

set channel [open $::env(EMAP_OUT).figures w]
puts $channel $figures
close $channel

# LEAD WINDOW
# With the other corner's figures, each memory's lead is bounded in FF terms. A change of
# the lead at FF moves it at SS by the ratio of the two leads. Floors: input hold at FF and
# the read paths' setup at SS. Ceilings: input setup at SS and the read paths' hold at SS,
# both without hold cells, since cells there are what an excess lead costs. Hold cells on
# the read paths are taken out of the figures, and the margin is twice the repairs' own.
if {[info exists ::env(EMAP_OTHER)] && $corner eq "SS"} {
    set margin [expr {2 * $hold_margin}]
    set channel [open $::env(EMAP_OTHER) r]
    set fast [read $channel]
    close $channel
    puts $out [format "\nlead window at FF, %.0f ps margin on every check" $margin]
    puts $out [format "%-22s %6s %6s %5s | %10s %10s | %10s %10s | %s" memory FF SS ratio \
        "input hold" "read setup" "input setup" "read hold" window]
    dict for {name slow} $figures {
        set lead [dict get $fast $name lead]
        set ratio [expr {[dict get $slow lead] / $lead}]
        set floor_hold [expr {$lead - [dict get $fast $name hold] + $margin}]
        set floor_read [expr {([dict get $slow lead] - [dict get $slow read] + $margin) / $ratio}]
        set ceiling_setup [expr {([dict get $slow lead] + [dict get $slow setup] - $margin) / $ratio}]
        set ceiling_hold [expr {([dict get $slow lead] + [dict get $slow read_hold] - $margin) / $ratio}]
        set floor [expr {max($floor_hold, $floor_read)}]
        set ceiling [expr {min($ceiling_setup, $ceiling_hold)}]
        puts $out [format "%-22s %6.1f %6.1f %5.2f | %10.1f %10.1f | %10.1f %10.1f | %5.1f to %5.1f %s" $name $lead \
            [dict get $slow lead] $ratio $floor_hold $floor_read $ceiling_setup $ceiling_hold $floor $ceiling \
            [expr {$lead >= $floor && $lead <= $ceiling ? "inside" : ($lead < $floor ? "below" : "above")}]]
    }
}
close $out
