read_db $::env(EMAP_IN)
set block [ord::get_db_block]
set limit 7.0

# HOLD CELLS
# Hold repair names every buffer or delay cell that it inserts hold*. Later repairs may
# resize them, so each counts at its present size.
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set holds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set cell_area [expr {$cell_area + $area}]
    if {![string match hold* [$inst getName]]} continue
    if {![regexp {^(BUF|HB)} [$master getName]]} {
        error "[$inst getName] is named as a hold cell but is a [$master getName]"
    }
    set hold_area [expr {$hold_area + $area}]
    dict incr holds [$master getName]
}

# A database after hold repair without any hold cell means that the naming has changed.
if {![dict size $holds]} {
    error "no hold* cell in $::env(EMAP_IN): the database is from before hold repair, or the repair names its cells otherwise"
}

set count [tcl::mathop::+ {*}[dict values $holds]]
set share [expr {100.0 * $hold_area / $cell_area}]
puts "INFO  hold cells by master: [join [lmap {name number} [lsort -stride 2 -index 1 -integer -decreasing $holds] { format "%s %d" $name $number }] {, }]"
set ok [expr {$share < $limit}]
puts [format "%s  %d hold cells in %s, %.0f of %.0f um2, %.2f%% of cell area, under %.0f%%" \
    [expr {$ok ? "PASS" : "FAIL"}] $count [file tail $::env(EMAP_IN)] $hold_area $cell_area $share $limit]
exit [expr {!$ok}]
