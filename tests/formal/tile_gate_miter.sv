`ifdef MMA_L16
`define TOP_CELL mma_top_l16
`define TILE_CELL mma_tile_l16
`else
`define TOP_CELL mma_top
`define TILE_CELL mma_tile
`endif

module tile_gate_miter
  import mma_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en
);

  // GATED TILES
  // The top as built, whose eight tiles run on the gated clock. The proof
  // script cuts issue, status and the other units, so bc_valid, bc_op and
  // cg_override are free at every edge. The tiles' rd_data and every input
  // that only the cut units read are unused, and their logic is removed.
  `TOP_CELL u_top (
    .clk         (clk),
    .rst_n       (rst_n),
    .op_valid    (1'b0),
    .op_ready    (),
    .op_col      ('0),
    .op_row      ('0),
    .op_col_pred ('0),
    .op_row_pred ('0),
    .op_cmd      ('0),
    .ld_valid    (1'b0),
    .ld_ready    (),
    .ld_data     ('0),
    .ld_row      ('0),
    .ro_valid    (),
    .ro_ready    (1'b0),
    .ro_data     (),
    .ro_tag      (),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    ()
  );

  // FREE-RUNNING TILES
  // One copy of each tile on the free clock, with the same inputs.
  for (genvar p = 0; p < TILES; p++) begin : g_free
    `TILE_CELL u_tile (
      .clk            (clk),
      .rst_n          (u_top.reset_copy[p]),
      .scan_en        (scan_en),
      .scan_in        ('0),
      .scan_out       (),
      .bc_valid       (u_top.bc_valid[p]),
      .bc_op          (u_top.bc_op),
      .bc_rows        (u_top.bc_rows[p]),
      .bc_size        (u_top.bc_size),
      .bc_row_signed  (u_top.bc_row_signed),
      .bc_col_signed  (u_top.bc_col_signed),
      .bc_phase       (u_top.bc_phase),
      .bc_row_half    (1'b0),
      .bc_cg_override (u_top.cg_override),
      .bc_col         (u_top.bc_col),
      .bc_row         (u_top.bc_row[64*(p/2) +: 64]),
      .bc_col_pred    (u_top.bc_col_pred),
      .bc_row_pred    (u_top.bc_row_pred[8*(p/2) +: 8]),
      .rd_valid       (),
      .rd_data        ()
    );
  end

  // CONTROL OF EACH TILE
  // Reset register, valid pipeline and the operation bits that reach
  // rd_valid, from both copies.
  logic [TILES-1:0]      gated_reset;
  logic [TILES-1:0][4:0] gated_valid;    // t0, t1, t2, t3, rd
  logic [TILES-1:0][1:0] gated_t0_op;
  logic [TILES-1:0][1:0] gated_t1_op;
  logic [TILES-1:0][1:0] gated_t2_op;
  logic [TILES-1:0]      gated_t3_store;

`define GATED_TILE(p) \
  assign gated_reset[p] = u_top.u_tile``p.reset_n; \
  assign gated_valid[p] = {u_top.u_tile``p.t0_valid, u_top.u_tile``p.t1_valid, u_top.u_tile``p.t2_valid, \
                           u_top.u_tile``p.t3_valid, u_top.u_tile``p.rd_valid}; \
  assign gated_t0_op[p] = u_top.u_tile``p.t0_op; \
  assign gated_t1_op[p] = u_top.u_tile``p.t1_op; \
  assign gated_t2_op[p] = u_top.u_tile``p.t2_op; \
  assign gated_t3_store[p] = u_top.u_tile``p.t3_store;

  `GATED_TILE(0)
  `GATED_TILE(1)
  `GATED_TILE(2)
  `GATED_TILE(3)
  `GATED_TILE(4)
  `GATED_TILE(5)
  `GATED_TILE(6)
  `GATED_TILE(7)

`undef GATED_TILE

  logic [TILES-1:0]      free_reset;
  logic [TILES-1:0][4:0] free_valid;
  logic [TILES-1:0][1:0] free_t0_op;
  logic [TILES-1:0][1:0] free_t1_op;
  logic [TILES-1:0][1:0] free_t2_op;
  logic [TILES-1:0]      free_t3_store;

  for (genvar p = 0; p < TILES; p++) begin : g_free_control
    assign free_reset[p] = g_free[p].u_tile.reset_n;
    assign free_valid[p] = {g_free[p].u_tile.t0_valid, g_free[p].u_tile.t1_valid, g_free[p].u_tile.t2_valid,
                            g_free[p].u_tile.t3_valid, g_free[p].u_tile.rd_valid};
    assign free_t0_op[p] = g_free[p].u_tile.t0_op;
    assign free_t1_op[p] = g_free[p].u_tile.t1_op;
    assign free_t2_op[p] = g_free[p].u_tile.t2_op;
    assign free_t3_store[p] = g_free[p].u_tile.t3_store;
  end

  // START
  // Both copies start from arbitrary states of their own, with rst_n low at
  // the first edge E0. The tiles' reset registers are low after E2 and their
  // pipelines empty after E3, so the copies are compared from then on.
  logic [2:0] cycle = 3'd0;

  always_ff @(posedge clk) begin
    if (cycle != 3'd4) begin
      cycle <= cycle + 3'd1;
    end
  end

  always_comb begin
    if (cycle == 3'd0) begin
      assume (!rst_n);
    end
  end

  // GATE OPEN WHERE A TILE NEEDS AN EDGE
  // An edge is needed where a tile takes bc_valid high and while any of its
  // valid stages is high, since its stage registers, accumulator rows and
  // read register load only at those edges.
  logic [TILES-1:0] gate_open;
  logic [TILES-1:0] edge_needed;
  logic [TILES-1:0] op_match;

  // The 16-lane derivative has a gate for each tile.
`ifdef MMA_L16
  for (genvar p = 0; p < TILES; p++) begin : g_gate
    assign gate_open[p] = u_top.g_tile_gate[p].u_gate.enable | u_top.g_tile_gate[p].u_gate.test_enable;
  end
`else
  assign gate_open = {TILES{u_top.u_tile_gate.enable | u_top.u_tile_gate.test_enable}};
`endif

  for (genvar p = 0; p < TILES; p++) begin : g_compare
    assign edge_needed[p] = u_top.bc_valid[p] | (|free_valid[p]);
    assign op_match[p] = (!free_valid[p][4] || gated_t0_op[p] == free_t0_op[p])
                       & (!free_valid[p][3] || gated_t1_op[p] == free_t1_op[p])
                       & (!free_valid[p][2] || gated_t2_op[p] == free_t2_op[p])
                       & (!free_valid[p][1] || gated_t3_store[p] == free_t3_store[p]);
  end

  // EDGES SINCE THE LAST BROADCAST OR RESET
  // The edge that takes the last bc_valid, or the first edge that samples
  // rst_n high, is edge 1. The drain passes edges 2 to 6, so the gate must be
  // closed after edge 6 in every cycle without bc_valid.
  logic       rst_n_sampled = 1'b0;
  logic [2:0] idle_edges = 3'd0;

  always_ff @(posedge clk) begin
    rst_n_sampled <= rst_n;
    if ((|u_top.bc_valid) || !rst_n || !rst_n_sampled) begin
      idle_edges <= 3'd1;
    end else if (idle_edges != 3'd7) begin
      idle_edges <= idle_edges + 3'd1;
    end
  end

  always_comb begin
    if (cycle >= 3'd3) begin
      reset_equal: assert (gated_reset == free_reset);
    end
    if (cycle == 3'd4) begin
      edge_open: assert (&(~edge_needed | gate_open));
      valid_equal: assert (gated_valid == free_valid);
      op_equal: assert (&op_match);
    end
    if (idle_edges >= 3'd6 && u_top.bc_valid == '0 && !u_top.cg_override && !scan_en) begin
      idle_closed: assert (gate_open == '0);
    end
  end

endmodule

`undef TOP_CELL
`undef TILE_CELL
