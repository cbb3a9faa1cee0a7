source flow/common.tcl
load_stage
set ::clock_tree_built 1
read_spef $::env(EMAP_SPEF)

# CONSTRAINTS WITHOUT CLOCK DRIVERS
# The chip's own tree drives the clock pins. A driver assumed at a clock pin would count its
# delay into every arc of the model, so its line is left out of the written constraints.
set channel [open $::env(EMAP_SDC)]
set text [read $channel]
close $channel
set clock_ports [lmap {- port} [regexp -all -inline -line {^create_clock .*\[get_ports \{(\S+)\}\]$} $text] { set port }]
set kept {}
set dropped 0
foreach line [split $text \n] {
    if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {![llength $clock_ports] || $dropped != [llength $clock_ports]} {
    error "found [llength $clock_ports] clock ports and $dropped clock drivers in $::env(EMAP_SDC)"
}
file mkdir $reports/handoff
set model_sdc $reports/handoff/[file rootname [file tail $::env(EMAP_SDC)]].model.sdc
set channel [open $model_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel
read_sdc $model_sdc

# MODEL
write_timing_model -library_name $::env(EMAP_TOP)_$::env(SIGNOFF_CORNER) -cell_name $::env(EMAP_TOP) $::env(EMAP_OUT)
