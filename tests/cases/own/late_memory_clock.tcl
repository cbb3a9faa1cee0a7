source flow/common.tcl
load_stage
set ::clock_tree_built 1
read_constraints
set_routing
set block [ord::get_db_block]
set stages 10

# MEMORY
set names {}
foreach memory [find_memories] {
    dict set names [[dict get $memory inst] getName] [dict get $memory inst]
}
if {![dict size $names]} {
    error "no memory in $::env(EMAP_IN)"
}
set name [lindex [lsort [dict keys $names]] 0]
set memory [dict get $names $name]
set clock_pin [$memory findITerm clk]
set wire [[$clock_pin getNet] getWire]
if {$wire eq "NULL"} {
    error "the clock net of $name is not routed"
}

# DELAY CHAIN
# A chain of buffers before the memory's clock pin makes the memory clock later than the
# register mean. The chain is routed like an ECO, so that extraction finds no open net.
global_route -start_incremental
remove_fillers
odb::dbWire_destroy $wire
for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_pins [$memory getName]/clk] \
        -location [center $memory] -buffer_name selftest_late_clock -net_name selftest_late_clock_net
}
detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $route_min_layer -top_routing_layer $route_max_layer

write_db $::env(EMAP_OUT)
puts "BROKEN  clock of [string map {\\ {}} $name] delayed by $stages buffers of $eco_hold_cell"
