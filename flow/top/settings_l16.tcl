# Settings of the 16-lane derivative's top: release 3.0's top, with its own
# outline, pin file, macro row and tile clock gates.
source flow/top/settings.tcl
source flow/common/block_l16.tcl

# FLOORPLAN
set top(top) mma_top_l16
set top(tile_master) mma_tile_l16

# MACRO ROW
# At this width one row of eight leaves channels of about 4.6 um, too narrow
# for a pair of M5 straps in each. Mirrored pairs face their pin edges
# across shared channels of about 7.6 um and stand back to back.
set top(macro_pairs) 1
set top(macro_orients) {MY R0 MY R0 MY R0 MY R0}

# PINS
set top(pin_file) flow/top/pins_l16.csv

# CLOCK TREE
# A copy of the tiles' gate takes each riser's place, so the gating adds no
# stage to the tile branches.
set top(tile_gate_risers) 1
