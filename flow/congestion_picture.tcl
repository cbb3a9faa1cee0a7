source flow/settings.tcl
read_lef $tech_lef
foreach vt $vt_layout {
    read_lef [cell_lef $vt]
}
read_lef $memory_lef
read_def $::env(EMAP_DEF)

# GLOBAL ROUTE
# OpenROAD's own router did not settle the flow's layer shares within half an hour, so the
# map is drawn against the full track capacity. Its hot spots read lower than the shares
# that the flow's router works to.
set_routing_layers -signal $route_min_layer-$route_max_layer
global_route -allow_congestion

# HEAT MAP
gui::set_heatmap Routing ShowLegend 1
save_image -resolution $::env(EMAP_RESOLUTION) -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(EMAP_OUT)
