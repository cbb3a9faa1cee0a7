source flow/common.tcl
load_stage

proc strap {grid layer figures} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $figures width] -spacing [dict get $figures spacing] \
        -pitch [dict get $figures pitch] -offset [dict get $figures offset]
}

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over cells and memories, a sparse M7 layer that
# carries the stack to the M8 and M9 mesh, and the block's supply pins on M8 and M9.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
strap core M8 $m8_strap
strap core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the kit's cut spacing, so these cuts get a pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MEMORY GRID
# The memories' supply pins are M4 bars across their width. The core's M5 straps cross them,
# so the macro grid only adds the vias.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_master -halo {0 0 0 0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen -dont_add_pins

# SUPPLY PINS
# The core fills the die, so pdngen would make a pin of every rail and strap that touches
# its edge. The block's supply pins are made here from the M8 and M9 mesh alone, so that
# the chip's grid can join the block on either layer.
set block [ord::get_db_block]
set mesh [lmap name {M8 M9} { [ord::get_db_tech] findLayer $name }]
foreach net {VDD VSS} {
    set net_object [$block findNet $net]
    set bterm [lindex [$net_object getBTerms] 0]
    if {$bterm eq ""} {
        set bterm [odb::dbBTerm_create $net_object $net]
    }
    $bterm setSigType [$net_object getSigType]
    $bterm setIoType INOUT
    foreach wire [$net_object getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ni $mesh} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
        }
    }
}

save_stage
