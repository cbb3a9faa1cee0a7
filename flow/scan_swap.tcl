source flow/common.tcl
load_stage

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOP SWAP
# Every plain flop becomes the scan flop of the same drive and Vt. SDFH has QN only, as the
# plain flops do, so functional data keeps its polarity and only the chains invert.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    foreach {plain scan} $scan_swap {
        if {![string match ${plain}_* $name]} continue
        set twin [$db findMaster [string map [list $plain $scan] $name]]
        if {$twin eq "NULL"} {
            error "no scan twin for $name"
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $inst_name]
        dict for {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        incr swapped
    }
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left > 0} {
    error "$left flops have no scan twin"
}
puts "scan swap: $swapped flops"

# CLOCK GATES OF SYNTHESIS
# Synthesis ties the test enable of each clock gate that it infers to a tie cell. Those
# gates take scan_en, as the gates of the source do, so that shift clocks every register.
set enable [[$block findBTerm scan_en] getNet]
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    set source [source_of $test]
    if {$source eq {port scan_en}} continue
    lassign $source kind tie
    if {$kind ne "logic" || ![string match TIELO* [[$tie getMaster] getName]]} {
        error "clock gate [$inst getName] has its test enable on neither scan_en nor a tie low"
    }
    set net [$test getNet]
    $test disconnect
    $test connect $enable
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
    incr joined
}
puts "scan swap: $joined clock gates of synthesis take scan_en"

save_stage
