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
set top(tile_channel) 2.0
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
set top(port_strip) 6.0
set top(macro_halo) 1.0

# POWER GRID
# Rails and an M5 and M6 mesh in the south region, and an M8 and M9 mesh
# over the die that drops onto the tiles' M5 straps.
set top(mesh_width) 0.12
set top(mesh_spacing) 0.072
set top(mesh_pitch) 10.8
set top(upper_width) 1.6
set top(upper_spacing) 1.0
set top(upper_pitch) 20.0

# PINS
set top(pin_layer) M7
set top(pin_length) 0.6
set top(pin_clearance) 0.12

# ROUTING LAYERS
set top(signal_layers) M2-M7
set top(clock_layers) M4-M7

# PLACEMENT
# Risers of the broadcast nets start this far below the stack.
set top(density) 0.65
set top(riser_buffer) BUFx12f_ASAP7_75t_L
set top(riser_gap) 4.0
set top(max_fanout) 24
# The top's own chains are bits 32 to 37 of the scan ports; the others are
# the tiles'. About 7,000 flops need six chains under 1,500.
set top(scan_chains) 6
set top(scan_bits) {32 33 34 35 36 37}
set top(scan_max_length) 1500
set top(scan_stripe) 2.0

# THRESHOLD FLAVORS
set top(fast_flavor) _ASAP7_75t_SL
set top(main_flavor) _ASAP7_75t_L
set top(fast_share) 0.28
