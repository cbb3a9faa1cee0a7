source flow/common.tcl
suppress_message STA 1212
read_physical_libs
read_timing_libs $::env(SIGNOFF_CORNER)
read_verilog $::env(EMAP_NETLIST)
link_design $::env(EMAP_TOP)
read_spef $::env(EMAP_SPEF)

# CONSTRAINTS AS SIGN-OFF READS THEM
set ::clock_tree_built 1
source $::env(EMAP_MODE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(EMAP_SDC_OUT)]} {
    write_sdc -no_timestamp $::env(EMAP_SDC_OUT)
}

# SLACK
set out [open $::env(EMAP_OUT) w]
puts $out [format "setup %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "hold %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {$::env(SIGNOFF_MODE) eq "shift"} {
    close $out
    exit
}

# PORT PATHS
# The worst path of each port group, for the comparison with the timing model.
set groups {
    hin     in  {hin_valid[*] hin_data[*]}
    hout    out {hout_valid[*] hout_data[*] hout_cmd[*]}
    ready   out {core_ready}
    ahb_in  in  {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
    ahb_out out {ahb_hreadyout ahb_hresp ahb_hrdata[*]}
}
set stem [file rootname $::env(EMAP_OUT)]
foreach {group direction patterns} $groups {
    puts $out "group $group $direction $patterns"
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach delay {max min} {
        report_checks $side [get_ports $patterns] -path_delay $delay -format json > $stem.$group.$delay.json
    }
}

# INSERTION DELAY AND PORT REGISTERS
# Arrivals are the mean of early and late at each register's clock pin, as the port budgets
# take them. Port registers are those that the port groups start or end at.
proc rising_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

proc clock_pins {pins} {
    set found {}
    foreach cell [get_cells -of_objects $pins] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                lappend found $pin
            }
        }
    }
    return $found
}

# Written constraints do not load sign-off's procedure that measures the mean arrival.
if {[info commands mean_clock_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
}
set means {}
foreach clock {clk_core clk_ahb} {
    dict set means $clock [mean_clock_arrival $clock]
    puts $out [format "insertion %s mean %.1f" $clock [dict get $means $clock]]
}
foreach {group direction patterns} $groups {
    set ports [get_ports $patterns]
    if {$direction eq "in"} {
        set ends [get_fanout -from $ports -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $ports -startpoints_only -flat]
    }
    set arrivals {}
    foreach pin [clock_pins $ends] {
        foreach clock {clk_core clk_ahb} {
            set time [rising_arrival $clock $pin]
            if {$time ne ""} {
                dict lappend arrivals $clock $time
            }
        }
    }
    dict for {clock times} $arrivals {
        set mean [dict get $means $clock]
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        puts $out [format "registers %s %s count %d earliest %.1f latest %.1f skew %.1f from_mean %.1f" \
            $group $clock [llength $times] $earliest $latest [expr {$latest - $earliest}] \
            [expr {max($latest - $mean, $mean - $earliest)}]]
    }
}
close $out
