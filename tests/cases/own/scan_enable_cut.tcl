read_db $::env(EMAP_IN)
set block [ord::get_db_block]

# One scan flop loses its scan enable. Its chain still traces as stitched, so only the
# shift simulation can find the fault.
set cut NULL
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set scan_input [$inst findITerm SI]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [$scan_input getNet] eq "NULL"} continue
    set cut $inst
    break
}
if {$cut eq "NULL"} {
    error "no stitched scan flop in $::env(EMAP_IN)"
}
set enable_net [[$cut findITerm SE] getNet]
$enable_net setDoNotTouch 0
[$cut findITerm SE] disconnect

write_db $::env(EMAP_OUT)
puts "BROKEN  SE of [$cut getName] cut from [$enable_net getName]"
