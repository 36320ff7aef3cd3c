# Settings of the 16-lane derivative's tile: release 3.0's tile, with its own
# outline and cell name.
source flow/tile/settings.tcl
source flow/common/block_l16.tcl

# FLOORPLAN
# Spares and port buffers don't shrink with the lanes, so the cells grow
# more over the scan netlist than in release 3.0's tile: 1.175 times on a
# first layout of 45 rows, at 70.4%. The die area's goal of 3,450 um2 allows
# up to 48 rows at this width.
set tile(top) mma_tile_l16
set tile(growth) 1.16
set tile(max_die_area) 3450

# SPARE CELLS
# The strip is lower than release 3.0's, and the loop's near-critical cells
# cover more of each area's middle half: at 60 ps and 1 um (about 800 cells),
# and at 40 ps with 1 or 0.5 um (about 580), some lane area had no clear
# window there.
set tile(loop_keepout_window) 20
set tile(loop_keepout_margin) 0.5

# POWER GRID
set tile(strap_width) 0.12

# THRESHOLD FLAVORS
# The derivative keeps its release's shares, and no cell takes SLVT ahead of
# repair.
set tile(fast_share) 0.28
set tile(final_fast_share) 0.30
set tile(eco_fast_share) 0.30
set tile(fast_step) 0

# TIMING REPAIR
set tile(cts_repair_cells) all
set tile(groute_repair_cells) all
