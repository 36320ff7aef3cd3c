# Settings of the tile's layout, by stage.

# FLOORPLAN
# The strip spans the block's die, and its height holds the final cell area
# at the target utilization. Growth is the final cell area over the scan
# netlist's: 1.13 on the routed tile once its inputs carry their minimum
# delay, against 1.16 with a minimum of zero.
set tile(top) mma_tile
set tile(sdc) constraints/mma_tile/func.sdc
set tile(utilization) 0.68
set tile(growth) 1.13
# The die area's goal, which sets the most rows (57).
set tile(max_die_area) 4450
set tile(margin_x) 0.216
set tile(margin_y) 0.27
set tile(tap_distance) 25

# POWER GRID
# M1 and M2 rails, and M5 straps that are the tile's power pins. The tile
# holds 0.5% of static drop on each rail, and nearly all of it lies on the
# thin rails between two straps, so the straps stand 5.4 um apart. At
# 10.8 um the routed tile dropped 0.77%. At 1.65 GHz the drop peaked at
# 0.55% beside a trunk buffer, in the via stacks that join the rails to the
# straps. Straps of 0.216 um take twice the cuts in each stack, and the
# tile dropped 0.34%.
set tile(strap_width) 0.216
set tile(strap_spacing) 0.072
set tile(strap_pitch) 5.4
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

# SPARE CELLS
# Two groups a lane and two in the control group, each of 1.8 um2, about 1.1%
# of the tile's cells (the plan's Spare cells section).
set tile(spare_groups_per_lane) 2
set tile(spare_reach) 20
# Groups keep 1 um off every cell of the loop paths within 60 ps of the
# loop's worst at placement, about 400 paths and 700 cells.
set tile(loop_keepout_window) 60
set tile(loop_keepout_paths) 600
set tile(loop_keepout_margin) 1.0
set tile(spare_mix) {NAND2x1 2 NOR2x1 2 INVx1 1 BUFx2 1 AOI21x1 1 OAI21x1 1 XOR2x1 1 AO22x1 1 SDFHx1 2}

# THRESHOLD FLAVORS
# SLVT is capped at 32% of the cells, the tree's included. Ahead of repair
# at placement and after the tree, the cells within 40 ps of setup slack
# take SLVT up to the stage's share, least slack first, since the flavors
# share footprints. The tree's buffers and hold repair add to the cells
# after placement, and the routed tile's ECO fills SLVT to the cap.
set tile(fast_flavor) _ASAP7_75t_SL
set tile(main_flavor) _ASAP7_75t_L
set tile(fast_share) 0.315
set tile(final_fast_share) 0.315
set tile(eco_fast_share) 0.32
set tile(fast_window) 40
set tile(fast_step) 300

# CLOCK TREE
# Leaves of at most 32 flops hold a leaf driver's load near 20 fF, where an
# ICGx8DC or BUFx12f takes about 25 ps at SS. A tap drives six leaves,
# about 40 fF with the gates' 6 fF clock pins. The trunk buffers stand four
# fifths of the way from the root to the centre of their taps. The router
# takes no wider rule than one track, so wires from the root to the taps get
# only twice the spacing. The clock pin is driven by the top's spine buffer.
set tile(clock_leaf_size) 32
set tile(clock_leaf_buffer) BUFx12f_ASAP7_75t_SL
set tile(clock_leaf_gate) ICGx8DC_ASAP7_75t_SL
set tile(clock_tap_fanout) 6
set tile(clock_tap_buffer) BUFx16f_ASAP7_75t_SL
set tile(clock_trunk_buffer) BUFx24_ASAP7_75t_SL
set tile(clock_root) BUFx24_ASAP7_75t_SL
set tile(clock_trunk_reach) 0.8
set tile(clock_rule) *2
set tile(clock_wire_layer) M5

# TIMING REPAIR
# The hold margin covers the few picoseconds by which hold inside a block
# reads worse in flat timing of the whole block. Setup repair after the tree
# and on global routes changes only the cells of the ends that miss, since
# sizing every cell together there took the routed tile to 70.1 to 70.2% of
# its rows at 1.65 GHz, past the utilization band.
set tile(hold_margin) 6
set tile(setup_margin) 10
set tile(cts_repair_cells) few
set tile(groute_repair_cells) few

# ROUTING
# Global routing keeps a quarter of each layer's tracks for the detailed
# router, as the platform does.
set tile(route_adjustment) 0.25
set tile(groute_least_slack) -10

# ECO
# On the routed database the margins are small, so that only the ends that
# miss are changed. Sign-off times each corner alone, and at SS alone the
# input ports count from another reference register, up to about 6 ps later
# than with both corners loaded.
set tile(eco_setup_margin) 5
set tile(eco_hold_margin) 5

# FILL
# Each flavor has its own implant, so a gap takes the fill of its
# neighbours' flavor.
set tile(fill_cells) {}
foreach flavor {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend tile(fill_cells) ${cell}_ASAP7_75t_$flavor
    }
}
