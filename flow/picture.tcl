source flow/kit.tcl
read_lef $tech_lef
foreach vt $vt_layout {
    read_lef [cell_lef $vt]
}
read_lef $memory_lef
read_def $::env(EMAP_DEF)

# The supply mesh covers the whole block, so it is left out of the picture.
save_image -resolution $::env(EMAP_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(EMAP_OUT)
