source flow/common.tcl
load_stage
set ::clock_tree_built 1
set view $::env(EMAP_VIEW)
set out $::env(EMAP_OUT)

# One view a session, so that a timing view sees one corner alone.
switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $out
    }
    liberty {
        read_constraints
        set_propagated_clock [all_clocks]
        read_spef $build/final/emap.spef
        write_timing_model -library_name emap_$::env(SIGNOFF_CORNER) -cell_name emap $out
    }
    sdc {
        read_sdc $::env(EMAP_MODE_SDC)
        set_propagated_clock [all_clocks]
        write_sdc $out
    }
    default {
        error "no view $view"
    }
}
