lassign $argv run_kind out_dir    ;# netlist or counts, and the folder for results
source flow/kit.tcl

set_thread_count $threads

# LIBRARIES
foreach file [kit_libs $vt_synthesis $synth_corner] {
    read_liberty $file
}
read_liberty $memory_lib
read_lef $tech_lef
foreach vt $vt_synthesis {
    read_lef [cell_lef $vt]
}
read_lef $memory_lef
set_dont_use $dont_use

# SOURCES
# The Makefile passes the top, files, folders and defines of design.json.
set defines {}
foreach define $::env(EMAP_DEFINES) {
    lappend defines -define $define
}
set includes {}
foreach folder $::env(EMAP_INCLUDES) {
    lappend includes -include $folder
}
read_rtl -top $::env(EMAP_TOP) {*}$defines {*}$includes {*}$::env(EMAP_SOURCES)

# Registers keep the names and polarity of the source, so the register-level checks and
# the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$run_kind eq "counts"} {
    set_keep_hierarchy -all
}

# CLOCK GATES
# A register enable shared by at least five bits gets a clock gate: the gate's clock pin
# loads the tree as 4.6 scan flops do (2.19 against 0.48 fF at TT), while its area (0.26 um2)
# pays for itself from three enable multiplexers on. At most 24 bits stand behind one gate,
# the tree builder's leaf cluster, so that no gate needs a tree of its own.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 5 -max_bits 24

# CONSTRAINTS
read_sdc -read_dir /opt/signoff -read_dir [file normalize [file dirname $::env(EMAP_OVERLAY)]] $::env(EMAP_FUNC_SDC)

# The netlist run also keeps its inner stages, which guide the equivalence proof and leave
# the netlist as it is. Without them the proof of the routed netlist does not end in time.
if {$run_kind eq "netlist"} {
    synthesize -effort $synth_effort -stages $out_dir/synth_stages
} else {
    synthesize -effort $synth_effort
}

# Cells of each unit over all its instances, from the per-module report. A module built in
# several copies (name$1) or for other parameters (name__hash) counts as its unit.
proc write_unit_table {stat_file out_file} {
    set channel [open $stat_file r]
    set module ""
    set own {}
    set area {}
    set children {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^=== (.+) ===} $line -> module]} {
            if {$module eq "design hierarchy"} break
            set in_submodules 0
            continue
        }
        if {$module eq ""} continue
        if {[regexp {^\s+(\d+)\s+([0-9.]+) cells$} $line -> count cell_area]} {
            dict set own $module $count
            dict set area $module $cell_area
        } elseif {[regexp {^\s+\d+\s+-\s+submodules$} $line]} {
            set in_submodules 1
        } elseif {$in_submodules && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]} {
            dict lappend children $module [list $child $count]
        }
    }
    close $channel

    set totals {}
    set stack [list [list $::env(EMAP_TOP) 1]]
    while {[llength $stack]} {
        lassign [lindex $stack end] module copies
        set stack [lrange $stack 0 end-1]
        set unit [regsub {(__[0-9a-f]+)?(\$[0-9]+)?$} $module {}]
        foreach {key value} [list instances $copies cells [expr {$copies * [dict get $own $module]}] area [expr {$copies * [dict get $area $module]}]] {
            dict set totals $unit $key [expr {([dict exists $totals $unit $key] ? [dict get $totals $unit $key] : 0) + $value}]
        }
        if {[dict exists $children $module]} {
            foreach entry [dict get $children $module] {
                lassign $entry child count
                lappend stack [list $child [expr {$copies * $count}]]
            }
        }
    }

    set channel [open $out_file w]
    puts $channel [format "%-22s %9s %8s %10s" unit instances cells area_um2]
    set sum 0
    foreach unit [lsort [dict keys $totals]] {
        puts $channel [format "%-22s %9d %8d %10.1f" $unit [dict get $totals $unit instances] [dict get $totals $unit cells] [dict get $totals $unit area]]
        incr sum [dict get $totals $unit cells]
    }
    puts $channel [format "%-22s %9s %8d" total "" $sum]
    close $channel
}

# RESULTS
if {$run_kind eq "counts"} {
    report_cell_usage > $out_dir/synth_units_stat.txt
    write_unit_table $out_dir/synth_units_stat.txt $out_dir/synth_units.txt
} else {
    write_netlist -flat $out_dir/1_synth.v
    report_cell_usage -flat > $out_dir/synth_cells.txt
    report_design_area > $out_dir/synth_area.txt
    report_checks -path_count 20 -group_path_count 5 > $out_dir/synth_paths.txt
    report_wns > $out_dir/synth_wns.txt
    report_tns >> $out_dir/synth_wns.txt
}
