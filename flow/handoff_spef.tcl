source flow/common.tcl
read_physical_libs
read_def $::env(EMAP_DEF)

# The kit's extraction rules hold no via resistance, so the cuts take the values that
# sign-off gives them. The final stage's own extraction reads about 9% more capacitance, and
# sign-off judges the block on this one.
foreach {layer ohms} $ir_ohms {
    if {[string match V* $layer]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EMAP_OUT)
