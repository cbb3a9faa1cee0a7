# Clock nets keep to their layers by the router's own rule for each net.
proc layer_range {layers} {
    return "[lindex $layers 0]-[lindex $layers end]"
}

set_net_routing -layers $::clock_pin_layer-$::clock_pin_layer [lmap net $::clock_pin_nets { $net getName }]
set_net_routing -layers [layer_range $::clock_trunk_layers] [lmap net $::clock_trunk_nets { $net getName }]
set_net_routing -layers [layer_range $::clock_leaf_layers] [lmap net $::clock_leaf_nets { $net getName }]
