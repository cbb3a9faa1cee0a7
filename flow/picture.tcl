source flow/kit.tcl
read_lef $tech_lef
foreach vt $vt_layout {
    read_lef [cell_lef $vt]
}
read_lef $memory_lef
read_def $::env(EMAP_DEF)

# SHOWN LAYERS
# Cells, memories and the M7 straps only. Signal wires, the rails and the M8 and M9 mesh
# would each cover the whole block at this scale.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Special Routing/*" visible true
gui::set_display_controls "Misc/Highlight selected" visible true

# LANES AND MEMORIES
# Instance names keep the escaped brackets of the lane index, so each bracket is matched by
# two characters. Register names end in an underscore, which leaves out the lane's memories.
select -type Inst -name "g_lane??0??.u_lane.*_" -highlight 0
select -type Inst -name "g_lane??1??.u_lane.*_" -highlight 1
select -type Inst -name "*.u_session_mem*" -highlight 2
select -type Inst -name "*.u_list_mem*" -highlight 6

# The offscreen window has no size of its own, so the die is given as the area.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution $::env(EMAP_RESOLUTION) $::env(EMAP_OUT)
