source flow/common.tcl
load_stage
read_constraints
set block [ord::get_db_block]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring

# SCAN ENABLE TREE
# Each mode holds scan_en constant, so the repairs pass the tree by, while sign-off holds its
# pins to the transition limit. It is sized here, on legal places and with the case lifted,
# before the clock tree. Every other net is held for this one repair, so that the data nets
# go on as the resize stage left them. Sized before legalizing, the tree's buffers moved up
# to 40 um and their nets doubled in slew. The margin covers the routes' extracted wires,
# which ran about 20% slower than this estimate on the tree's leaf nets.
estimate_parasitics -placement
repair_enable_tree

detailed_placement
check_placement -verbose

save_stage
