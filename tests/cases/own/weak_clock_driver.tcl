source flow/common.tcl
load_routed_stage
set block [ord::get_db_block]

# LONGEST TRUNK
# The driver of the clock trunk net with the longest wire becomes the kit's weakest buffer
# of its Vt. Its nets are routed again like an ECO, so that extraction finds no open net.
set longest ""
set length 0
foreach net $clock_trunk_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[$wire getLength] > $length} {
        set length [$wire getLength]
        set longest $net
    }
}
if {$longest eq ""} {
    error "no routed clock trunk net"
}
set root [[driver $longest] getInst]
set from [[$root getMaster] getName]
if {![regsub {^BUFx\w+?(_ASAP7_75t_\w+)$} $from {BUFx2\1} weak] || $weak eq $from} {
    error "the driver $from of [$longest getName] is no stronger buffer"
}
if {[[ord::get_db] findMaster $weak] eq "NULL"} {
    error "no cell $weak"
}
global_route -start_incremental
remove_fillers
resize_routed $root $weak
detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $route_min_layer -top_routing_layer $route_max_layer

write_db $::env(EMAP_OUT)
puts [format "BROKEN  driver %s of clock net %s (%.1f um) from %s to %s" [$root getName] [$longest getName] [um $length] $from $weak]
