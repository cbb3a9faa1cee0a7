source flow/common.tcl
read_db $::env(EMAP_IN)
set block [ord::get_db_block]

# Two memories more than the outline was sized for. They stay unplaced, as the start figure
# counts every instance. One alone takes release 1.3's smaller netlist only just over the
# bar (66.53%).
set master [[ord::get_db] findMaster $memory_master]
if {$master eq "NULL"} {
    error "no master $memory_master in $::env(EMAP_IN)"
}
odb::dbInst_create $block $master selftest_extra_memory
odb::dbInst_create $block $master selftest_extra_memory_2

write_db $::env(EMAP_OUT)
puts "BROKEN  two $memory_master added to [file tail $::env(EMAP_IN)]"
