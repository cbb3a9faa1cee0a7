source flow/common.tcl
load_stage
set ::clock_tree_built 1

set block [ord::get_db_block]
set failures 0

proc judge {ok text} {
    puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
    if {!$ok} {
        incr ::failures
    }
}

# PENDING ROWS
# A routing miss may stand while signoff/pending has a row for this design's routing check,
# such as emap:routing:*. A slack miss may stand only where a row's key names that check,
# mode and corner as sign-off names the item, such as emap:slack:hold/shift/FF; a key may hold
# * as sign-off's keys do, and a key without an item names every item of the check.
set pending_routing 0
set pending_slack {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending r]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*([\w*-]+):(\w+)(?::(\S+))?} $line -> name group item]} continue
        if {![string match $name emap]} continue
        if {$item eq ""} {
            set item *
        }
        switch -- $group {
            routing {set pending_routing 1}
            slack {lappend pending_slack $item}
        }
    }
    close $channel
}

proc slack_pending {item} {
    foreach pattern $::pending_slack {
        if {[string match $pattern $item]} {
            return 1
        }
    }
    return 0
}

set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)
puts "note  mode $mode at $corner"

# CONSTRAINTS
# Every object that the constraints name must exist, so the SDC is read with its warnings
# kept, and any that finds nothing fails the check.
set sdc_log $reports/ci_check.$mode.$corner.sdc.log
sta::redirect_file_begin $sdc_log
read_constraints
sta::redirect_file_end
set channel [open $sdc_log r]
set unmatched [regexp -all -line {not found} [read $channel]]
close $channel
judge [expr {$unmatched == 0}] "$unmatched constraints that match nothing"
set_propagated_clock [all_clocks]

# An input port that no cell reads is listed as an endpoint, but it has no path to time,
# so it is reported apart and not counted.
check_setup -unconstrained_endpoints -verbose > $reports/ci_check.$mode.$corner.setup.txt
set channel [open $reports/ci_check.$mode.$corner.setup.txt r]
set unconstrained {}
set unread {}
foreach line [split [read $channel] \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
        lappend unread $name
    } else {
        lappend unconstrained $name
    }
}
close $channel
judge [expr {[llength $unconstrained] == 0}] "[llength $unconstrained] unconstrained endpoints[expr {[llength $unconstrained] ? ": [join [lrange $unconstrained 0 9] {, }]" : ""}]"
puts "note  [llength $unread] input ports that no cell reads[expr {[llength $unread] ? ": [join $unread {, }]" : ""}]"

# LAYOUT
# Macros, supplies and routes do not depend on the mode, so only the functional mode's run
# judges them.
if {$mode eq "func"} {
    # MACROS
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
        set on_grid [expr {$grid == 0 || ([$box xMin] % $grid == 0 && [$box yMin] % $grid == 0)}]
        set overlap 0
        foreach other $macros {
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                set overlap 1
            }
        }
        lappend macros $box
        judge [expr {$inside && $on_grid && !$overlap && [$inst isFixed]}] "macro [$inst getName] inside the die, on the grid, fixed and alone"
    }

    # SUPPLIES
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr loose
            }
        }
    }
    judge [expr {$loose == 0}] "$loose supply pins on no net"
    foreach net {VDD VSS} {
        judge [expr {![catch {check_power_grid -net $net}]}] "$net passes the grid check"
    }

    # ROUTING
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    judge [expr {$unrouted == 0}] "$unrouted unrouted nets"

    # The router's last report of markers on this database. A missing report fails.
    set drc_report $::env(EMAP_DRC)
    set markers -1
    if {[file exists $drc_report]} {
        set channel [open $drc_report r]
        set markers [regexp -all -line {^\s*violation type} [read $channel]]
        close $channel
    }
    if {$markers < 0} {
        judge 0 "no router report at $drc_report"
    } else {
        judge [expr {$markers == 0 || $pending_routing}] "$markers router markers[expr {$markers && $pending_routing ? ", listed as pending" : ""}]"
    }
} else {
    puts "note  macros, supplies and routes are judged in the run of mode func at $corner"
}

# SLACK
set spef $reports/ci_check.$mode.$corner.spef
extract_routes $spef
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach {check slack} [list setup $setup hold $hold] {
    set item $check/$mode/$corner
    set listed [slack_pending $item]
    judge [expr {$slack >= 0 || $listed}] [format "%s slack %.1f ps%s" $item $slack [expr {$slack < 0 && $listed ? ", listed as pending" : ""}]]
    # The report gives the worst path of each path group, worst first; the first is the one.
    with_output_to_variable text {report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -sort_by_slack -format short}
    set first [string range $text 0 [string first "Path Type" $text]]
    if {[regexp {Startpoint: (\S+).*Endpoint: (\S+)} $first -> from to]} {
        puts "note  worst $check path from $from to $to"
    } else {
        judge 0 "no worst $check path read"
    }
}

# The scan paths, from each flop to the scan input of the next one in its chain and from the
# last flops to scan_out, are among those judged above. Scan shift alone times the paths to
# scan_out, and the scan inputs at the shift period; the functional mode times the scan
# inputs at the core period. Their own worst slack is shown as well.
if {$mode eq "shift"} {
    foreach {group to} [list "scan inputs" [get_pins */SI] "scan outputs" [get_ports scan_out*]] {
        foreach {check delay} {setup max hold min} {
            set path [lindex [find_timing_paths -to $to -path_delay $delay -sort_by_slack] 0]
            if {$path eq ""} {
                judge 0 "no $check path to the $group"
                continue
            }
            puts [format "note  worst %s slack to the %s %.1f ps, from %s to %s" $check $group \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}

puts "[expr {$failures ? "CI FLOW FAIL" : "CI FLOW PASS"}]: $failures failed"
exit [expr {$failures ? 1 : 0}]
