source flow/common.tcl
read_db $::env(EMAP_IN)
set block [ord::get_db_block]
set share 30.0

# FUNCTIONAL CELLS
set cells {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER}} continue
    lappend cells $inst
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

# RVT TO SLVT
set goal [expr {int(ceil($share / 100.0 * [llength $cells]))}]
set swapped 0
foreach inst $cells {
    if {$slvt >= $goal} break
    if {![regsub {_R$} [[$inst getMaster] getName] _SL twin]} continue
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL" || ![$inst swapMaster $master]} continue
    incr slvt
    incr swapped
}
if {$slvt < $goal} {
    error "only $slvt of the $goal SLVT cells wanted could be made"
}

write_db $::env(EMAP_OUT)
puts "BROKEN  $swapped RVT cells swapped to SLVT, $slvt of [llength $cells] cells SLVT"
