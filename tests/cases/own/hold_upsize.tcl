source flow/common.tcl
read_db $::env(EMAP_IN)
set block [ord::get_db_block]

# BUFFERS BY VT
set buffers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^BUFx\d+f?_(ASAP7_75t_\w+)$} [$master getName] -> vt]} {
            dict lappend buffers $vt [list [$master getWidth] $master]
        }
    }
}

# HOLD CELLS AT THREE TIMES THEIR WIDTH
# Each takes the narrowest buffer of its Vt that is at least three times as wide, as a later
# repair might size it.
set resized 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    if {![regexp {_(ASAP7_75t_\w+)$} [$master getName] -> vt] || ![dict exists $buffers $vt]} {
        error "no buffer of the Vt of [$master getName] for [$inst getName]"
    }
    set wider NULL
    foreach candidate [lsort -integer -index 0 [dict get $buffers $vt]] {
        if {[lindex $candidate 0] >= 3 * [$master getWidth]} {
            set wider [lindex $candidate 1]
            break
        }
    }
    if {$wider eq "NULL" || ![$inst swapMaster $wider]} {
        error "[$inst getName] cannot take a buffer three times the width of [$master getName]"
    }
    incr resized
}
if {$resized == 0} {
    error "no hold* cell in $::env(EMAP_IN)"
}

write_db $::env(EMAP_OUT)
puts "BROKEN  $resized hold cells at three times their width"
