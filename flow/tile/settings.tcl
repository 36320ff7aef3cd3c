# Settings of the tile's layout, by stage.

# FLOORPLAN
# The strip spans the block's die, and its height holds the final cell area
# at the target utilization. Growth is the final cell area over the scan
# netlist's, as the first placement and tree measure it.
set tile(top) mma_tile
set tile(sdc) constraints/mma_tile/func.sdc
set tile(utilization) 0.68
set tile(growth) 1.175
set tile(margin_x) 0.216
set tile(margin_y) 0.27
set tile(tap_distance) 25

# POWER GRID
# M1 and M2 rails, and M5 straps that are the tile's power pins.
set tile(strap_width) 0.12
set tile(strap_spacing) 0.072
set tile(strap_pitch) 10.8
set tile(strap_offset) 2.0

# PINS
set tile(pin_layer) M5
set tile(pin_length) 0.4
set tile(pin_clearance) 0.12

# ROUTING LAYERS
set tile(signal_layers) M2-M5
set tile(clock_layers) M4-M5

# PLACEMENT
set tile(density) 0.70
set tile(max_fanout) 24
set tile(scan_chains) 4
set tile(scan_bits) {0 1 2 3}
set tile(scan_max_length) 1500
set tile(scan_stripe) 2.0

# THRESHOLD FLAVORS
# SLVT is capped at 32% of the cells; placement leaves room for the tree
# and hold repair.
set tile(fast_flavor) _ASAP7_75t_SL
set tile(main_flavor) _ASAP7_75t_L
set tile(fast_share) 0.28
