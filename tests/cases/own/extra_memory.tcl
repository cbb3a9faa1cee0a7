source flow/common.tcl
read_db $::env(EMAP_IN)
set block [ord::get_db_block]

# One memory more than the outline was sized for. It stays unplaced, as the start figure
# counts every instance.
set master [[ord::get_db] findMaster $memory_master]
if {$master eq "NULL"} {
    error "no master $memory_master in $::env(EMAP_IN)"
}
odb::dbInst_create $block $master selftest_extra_memory

write_db $::env(EMAP_OUT)
puts "BROKEN  one $memory_master added to [file tail $::env(EMAP_IN)]"
