source flow/common.tcl
load_stage
set block [ord::get_db_block]

# The abstract marks the clock pins as clocks, so that the chip's router treats their nets as
# clock nets. The database is not saved.
foreach name {clk_core clk_ahb} {
    [$block findBTerm $name] setSigType CLOCK
}

# Every layer that the block uses is blocked over the whole die, so that the chip reaches
# the block only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(EMAP_OUT)
