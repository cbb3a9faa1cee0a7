read_db $::env(EMAP_IN)
set block [ord::get_db_block]

# Buffers and delay cells pass a scan bit on as it is, and inverters turn it.
proc passes {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc inverts {master} {
    return [regexp {^(INV|CKINV)} [$master getName]]
}

# Scan inputs and output ports reached from a net through buffers and inverters, each with
# the number of inversions on the way.
proc reach {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net turns
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] $turns]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $turns]
            } elseif {[passes $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [list [$out getNet] [expr {$turns + [inverts $master]}]]
                    }
                }
            }
        }
    }
    return $found
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            set inst [$candidate getInst]
            set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            if {[$inst findITerm $input] ne "NULL"} {
                set next [[$inst findITerm $input] getNet]
            }
        }
        set net $next
    }
    return unknown
}

# CHAINS
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
if {$chains == 0} {
    error "the database has no scan_in ports"
}

set table [open $::env(EMAP_CHAINS) w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        error "scan_in\[$chain\] drives nothing"
    }
    set flops 0
    set turns 0
    set clocks {}
    set seen {}
    while 1 {
        set found [reach $net]
        set next [lsearch -all -inline -index 0 $found flop]
        set ports [lsearch -all -inline -glob -index 1 [lsearch -all -inline -index 0 $found port] scan_out*]
        if {[llength $next] == 1 && [llength $ports] == 0} {
            lassign [lindex $next 0] - inst hops
            if {[dict exists $seen $inst]} {
                error "chain $chain runs into a loop at [$inst getName]"
            }
            dict set seen $inst 1
            incr flops
            incr turns [expr {$hops + 1}]
            dict set clocks [clock_port [$inst findITerm CLK]] 1
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                error "chain $chain stops at [$inst getName], whose QN drives nothing"
            }
        } elseif {[llength $next] == 0 && [llength $ports] == 1 && [lindex $ports 0 1] eq "scan_out\[$chain\]"} {
            incr turns [lindex $ports 0 2]
            break
        } else {
            error "chain $chain forks or ends elsewhere after $flops flops: [lmap item $found { lrange $item 0 1 }]"
        }
    }
    puts $table "$chain [join [dict keys $clocks] ,] $flops [expr {$turns % 2}]"
}
close $table

# NETLIST
# Taps, fill and decaps have no function and no model, so they stay out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(EMAP_NETLIST)
puts "scan chains: $chains, netlist $::env(EMAP_NETLIST)"
