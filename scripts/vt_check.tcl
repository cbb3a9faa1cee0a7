read_db $::env(EMAP_IN)
set block [ord::get_db_block]
set limit 25.0

# CELLS BY VT
# Every cell with a function counts. Taps, fill and decaps have none and stay out.
set count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER}} continue
    if {![regexp {_(L|R|SL)$} [$master getName] -> vt]} {
        error "no Vt in the name of [$master getName], the master of [$inst getName]"
    }
    dict incr count $vt
}
set cells [tcl::mathop::+ {*}[dict values $count]]
if {$cells == 0} {
    error "$::env(EMAP_IN) has no standard cells"
}

set share [expr {100.0 * [dict get $count SL] / $cells}]
puts [format "INFO  %d cells: LVT %d, RVT %d, SLVT %d" $cells [dict get $count L] [dict get $count R] [dict get $count SL]]
set ok [expr {$share <= $limit}]
puts [format "%s  SLVT %.1f%% of cells in %s, at most %.0f%%" [expr {$ok ? "PASS" : "FAIL"}] $share [file tail $::env(EMAP_IN)] $limit]
exit [expr {!$ok}]
