# KIT
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set memory_master fakeram_256x128
set memory_lef $platform_dir/lef/$memory_master.lef
set memory_lib $lib_dir/$memory_master.lib
set site asap7sc7p5t
set threads $::env(EMAP_THREADS)

# LVT is the base flavour, so its files come first and set the units.
set vt_layout {L R SL}
set vt_synthesis {L R}

proc cell_lef {vt} {
    return $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc corner_libs {vt corner} {
    set vt_name [dict get {L LVT R RVT SL SLVT} $vt]
    set files {}
    foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
        lappend files $::lib_dir/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_$date.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib
    return $files
}

proc kit_libs {vts corner} {
    set files {}
    foreach vt $vts { lappend files {*}[corner_libs $vt $corner] }
    return $files
}

# Cells kept out of the design. Flops without a scan twin, negative-edge flops, latches,
# the asynchronous flop and the scan flops themselves (they come in by the swap), and the
# kit's fractional-drive cells. SLVT stays out of placement repair, which would spend its
# 25% share of cells at once, and is left for the repairs on the clock tree.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL* SDF*
    *_ASAP7_75t_SL
}

# SYNTHESIS
set synth_corner SS
set synth_effort medium
