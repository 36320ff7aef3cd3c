# Settings of the block's layout, by stage.

# FLOORPLAN
# The die is the block's width by that over the aspect ratio. The tiles
# stack from the top edge down with u_tile0 lowest, and the south region
# below them holds the top's own logic and the macro row.
set top(top) mma_top
set top(level) block
set top(sdc) constraints/mma_top/func.sdc
set top(utilization) 0.62
set top(margin) 0.27
set top(tile_master) mma_tile
set top(tile_channel) 2.55
set top(max_channel) 10.0
set top(tap_distance) 25

# MACRO ROW
# West to east, each macro with its pin edge on the west and a logic channel
# of equal width in front of it. The row stands on a strip that holds the
# port registers.
set top(macros) {u_op_queue.u_col_w.u_macro u_op_queue.u_row_w.u_macro u_load_stage.u_load_sram.u_macro
                 u_op_queue.u_pred_file.u_macro u_op_queue.u_cmd_file.u_macro u_store_stage.u_store_sram.u_macro
                 u_op_queue.u_row_e.u_macro u_op_queue.u_col_e.u_macro}
set top(macro_orient) R0
set top(macro_pairs) 0
set top(port_strip) 6.0
set top(macro_halo) 1.0
# Register file pin edge: V4 blocked from 24 nm west of the edge to the M4
# obstruction.
set top(file_master) fakeregfile_128x64
set top(file_pin_blockage) {V4 -0.024 0.1}

# POWER GRID
# M5 and M7 straps at half the tiles' pitch, so that every logic channel
# between memories holds a pair. M8 and M6 pairs run across the south
# region, and each tile has two M8 pairs. M8 and M9 straps are as wide as the
# layers allow, and M9 pairs repeat at 6 um, so that each bump's pad covers
# straps of its own net. With these the estimated drop was 2.25% of VDD,
# against 4.1% with M7 straps at the tiles' pitch and 10.8 um of M6 over the
# register files.
set top(m5_width) 0.12
set top(m5_spacing) 0.072
set top(m5_pitch) 5.4
# This offset leaves every logic channel between memories one whole pair of
# M5 straps; at 2.0 the pairs stood at the channels' edges and each net kept
# only one strap there, at opposite edges.
set top(m5_offset) 3.35
set top(ram_m5_pitch) 5.4
set top(file_m5_pitch) 2.7
set top(file_m6_pitch) 2.7
set top(memory_m5_offset) 2.5
set top(south_pitch) 10.8
set top(tile_m8_pairs) 2
set top(m6_width) 0.288
set top(m6_spacing) 0.096
set top(m7_width) 0.16
set top(m7_spacing) 0.072
set top(m7_pitch) 5.4
set top(m8_width) 2.0
set top(m8_spacing) 1.0
# M8 pairs over the south region stand as close as the layer's spacing
# allows. The register files lie between two columns of VSS bumps, and
# their current crosses up to 9 um of M8 to reach them: at a 10.8 um pitch
# the grade read 2.55% at the register files on VSS.
set top(m8_pitch) 6.0
set top(m8_offset) 1.5
set top(m9_width) 2.0
set top(m9_spacing) 1.0
set top(m9_pitch) 6.0
set top(m9_offset) 3.0
set top(m8_resistance) 8.4e-3
set top(m9_resistance) 8.9e-3
# Via pitches that keep V6 and V7 cuts 45 nm apart and V8 cuts 57 nm.
set top(stack_cut_pitch) 0.078
set top(stack_rows) 6
set top(m9_cut_pitch) 0.114

# PINS
set top(pin_file) flow/top/pins.csv
set top(pin_layer) M7
set top(pin_length) 0.6
set top(pin_clearance) 0.12

# ROUTING LAYERS
set top(signal_layers) M2-M7
set top(clock_layers) M4-M7

# PLACEMENT
# Risers of the broadcast nets start this far below the stack, just below
# the band that holds the broadcast and row mux registers of each lane.
set top(density) 0.65
set top(riser_buffer) BUFx12f_ASAP7_75t_L
set top(riser_gap) 6.0
set top(foot_band) 5.4
set top(lane_cone_depth) 4
set top(max_fanout) 24
# The top's own chains are bits 32 to 37 of the scan ports; the others are
# the tiles'. About 7,000 flops need six chains under 1,500.
set top(scan_chains) 6
set top(scan_bits) {32 33 34 35 36 37}
set top(scan_max_length) 1500
set top(scan_stripe) 2.0

# SPARE CELLS
# A grid of 14 x 4 areas, about 20 x 17 um, over the south region below the
# broadcast band. An area with under 5 um2 of cells gets no group.
set top(spare_columns) 14
set top(spare_rows) 4
set top(spare_min_area) 5.0
set top(spare_reach) 30
# Room beside and above a port strip group, a BUFx4 and a row.
set top(spare_room_x) 1.08
set top(spare_room_y) 0.27
set top(spare_mix) {NAND2x1 2 NOR2x1 2 INVx1 2 BUFx2 1 BUFx4f 1 AOI21x1 1 OAI21x1 1 XOR2x1 1 AO22x1 1 SDFHx1 2}

# THRESHOLD FLAVORS
# SLVT is capped where the cap binds: 6% at placement and 10% once the tree
# is in (plan, Threshold flavors of the top).
set top(fast_flavor) _ASAP7_75t_SL
set top(main_flavor) _ASAP7_75t_L
set top(fast_share) 0.06

# CLOCK TREE
# One tree for the block's registers, the memories and the eight tile clock
# pins. Each tile's view states its own insertion delay, about 150 ps at SS,
# and the builder reaches the tile pins that much earlier, so that the
# registers at both levels are clocked together. The memories are taken off
# while the tree is built and then tapped from it ahead of their registers;
# otherwise the builder puts them on a macro tree of their own, clocked well
# ahead of the registers by no chosen amount.
set top(clock_buffers) BUFx12f_ASAP7_75t_SL
set top(clock_root) BUFx16f_ASAP7_75t_SL
set top(clock_wire_layer) M5
set top(clock_sink_slew) 60
set top(clock_skew) 20
# Tile branches and the registers' delay are built of BUFx12f, about 20 ps
# a buffer at SS. The tile's insertion is taken late by the setup derate.
# Branches run on M6 and M7 over the tile stack.
set top(clock_delay_buffer) BUFx12f_ASAP7_75t_SL
set top(clock_delay_step) 20
set top(clock_balance_rounds) 4
set top(late_derate) 1.05
set top(tile_branch_gap) 1.0
set top(tile_branch_pitch) 5.4
set top(tile_riser_buffer) BUFx24_ASAP7_75t_SL
# The tiles' clock gate, at the leaf gates' size, stands this far below the
# risers, clear of their delay buffers.
set top(tile_gate_cell) ICGx8DC_ASAP7_75t_SL
set top(tile_gate_drop) 4.0
set top(tile_gate_risers) 0
set top(tile_branch_layers) M6-M7
# Leaves of the registers' tree as in the tile, in four bands of height.
set top(clock_leaf_size) 32
set top(clock_leaf_bands) 4
set top(clock_leaf_buffer) BUFx12f_ASAP7_75t_SL
set top(clock_leaf_gate) ICGx8DC_ASAP7_75t_SL
# Gates whose enable comes from an input pin: the enable is a port's, 243 ps
# late at the grade, and each copy needs it about 70 ps ahead of its clock.
set top(input_gates) {u_op_queue.u_input_gate.u_icg u_load_stage.u_input_gate.u_icg}
set top(enable_fanout) 6
set top(enable_tap) BUFx6f_ASAP7_75t_SL
set top(enable_root) BUFx16f_ASAP7_75t_SL
set top(enable_layers) M4-M7
# A clock cell moves at most this far to stand under a strap.
set top(clock_strap_reach) 5.4
set top(memory_cells) {fakeram7_64x256 fakeregfile_128x64}
set top(memory_clock_pins) {clk rclk wclk}
# The memories take their clock this much ahead of the registers' mean at
# SS, where their 50 ps of hold meets a register's clock-to-output and a
# short wire. A buffer with up to 50 um of wire takes about 25 ps at SS.
set top(memory_clock_lead) 45
set top(memory_clock_tolerance) 10
set top(memory_clock_rounds) 8
# A memory's clock pin is a light load, and its branch buffers stood side by
# side at the store memory's edge, where three BUFx12f set the top's worst
# drop, so the branch takes BUFx6f.
set top(memory_clock_buffer) BUFx6f_ASAP7_75t_SL
set top(memory_clock_buffer_delay) 25
set top(memory_clock_segment) 50
set top(memory_clock_buffer_gap) 1.5
# Each memory clock pin has its own gate. An ICGx1 would take about 186 ps
# into the 25 fF pin at SS, with a slew beyond the pin's limit, so the gate
# is the leaf gate's size and stands just outside the macro's halo.
set top(memory_gate_cell) ICGx8DC_ASAP7_75t_SL
set top(memory_gate_gap) 0.5

# TIMING REPAIR
# The memories need 50 ps of hold on every input at both corners.
set top(hold_margin) 6
set top(setup_margin) 10
set top(final_fast_share) 0.10

# ROUTING
# The detailed route follows where global routes leave a few ends that miss
# by up to 100 ps. Here setup reads far worse on global routes than on the
# extracted wires of the detailed route: one run read -86.7 ps and 2 failing
# ends at global route, and +10.3 ps on the extracted wires. The ECO on
# extracted wires mends what is left.
set top(route_adjustment) 0.25
set top(groute_least_slack) -100

# ECO
set top(eco_setup_margin) 5
set top(eco_hold_margin) 3
set top(eco_clock_slew) 75
# On extracted wires a BUFx12f in the registers' delay chain takes about
# 15 ps at SS, and one ahead of a riser, which drives the riser's large
# input, about 20 ps. The registers then land within 7.5 ps of the tiles'
# and the tile pins within 10 ps of each other.
set top(eco_delay_step) 15
# The trim moves the registers' delay buffers from SLVT to LVT and RVT, a
# few ps a flavor, to land them 2 ps ahead of the tiles' registers.
set top(eco_register_lead) 2
set top(eco_trim_flavors) {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}
set top(eco_trim_step) 20
set top(clock_sizes) {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# FILL
set top(fill_cells) {}
foreach flavor {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend top(fill_cells) ${cell}_ASAP7_75t_$flavor
    }
}
