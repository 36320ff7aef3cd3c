// Top level of the outer-product accumulator: queues, broadcast, eight tiles and row out.
// The 16-lane derivative's cells have names of their own, so that both designs'
// views can sit in one library.
`ifdef MMA_L16
`define MMA_TILE_CELL mma_tile_l16
module mma_top_l16
`else
`define MMA_TILE_CELL mma_tile
module mma_top
`endif
  import mma_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // OPERAND AND COMMAND
  input  logic                 op_valid,
  output logic                 op_ready,
  input  logic [VEC_BITS-1:0]  op_col,
  input  logic [VEC_BITS-1:0]  op_row,
  input  logic [PRED_BITS-1:0] op_col_pred,
  input  logic [PRED_BITS-1:0] op_row_pred,
  input  logic [CMD_BITS-1:0]  op_cmd,

  // ROW LOAD
  input  logic                 ld_valid,
  output logic                 ld_ready,
  input  logic [VEC_BITS-1:0]  ld_data,
  input  logic [4:0]           ld_row,

  // ROW OUT
  output logic                 ro_valid,
  input  logic                 ro_ready,
  output logic [VEC_BITS-1:0]  ro_data,
  output logic [TAG_BITS-1:0]  ro_tag,

  // SCAN
  input  logic                 scan_en,
  input  logic [SCAN_BITS-1:0] scan_in,
  output logic [SCAN_BITS-1:0] scan_out
);

  // RESET TREE
  // Second-stage copies: one per tile, then the queue, load staging, issue,
  // status, row mux and store staging.
  localparam int UNIT_QUEUE = TILES;
  localparam int UNIT_LOAD = TILES + 1;
  localparam int UNIT_ISSUE = TILES + 2;
  localparam int UNIT_STATUS = TILES + 3;
  localparam int UNIT_ROW_MUX = TILES + 4;
  localparam int UNIT_STORE = TILES + 5;
  localparam int RESET_COPIES = TILES + 6;

  logic                    ready_reset_n;
  logic [RESET_COPIES-1:0] reset_copy;

  mma_reset_tree #(
    .COPIES (RESET_COPIES)
  ) u_reset_tree (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready_reset_n (ready_reset_n),
    .reset_n       (reset_copy)
  );

  // OPERAND QUEUE
  logic                 cg_override;
  logic                 head_valid;
  logic                 head_is_load;
  logic                 head_to_row_out;
  logic [CMD_BITS-1:0]  head_cmd;
  logic [VEC_BITS-1:0]  head_col;
  logic [VEC_BITS-1:0]  head_row;
  logic [PRED_BITS-1:0] head_col_pred;
  logic [PRED_BITS-1:0] head_row_pred;
  logic                 head_pop;

  mma_op_queue u_op_queue (
    .clk             (clk),
    .reset_n         (reset_copy[UNIT_QUEUE]),
    .ready_reset_n   (ready_reset_n),
    .scan_en         (scan_en),
    .cg_override     (cg_override),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_col          (op_col),
    .op_row          (op_row),
    .op_col_pred     (op_col_pred),
    .op_row_pred     (op_row_pred),
    .op_cmd          (op_cmd),
    .head_valid      (head_valid),
    .head_is_load    (head_is_load),
    .head_to_row_out (head_to_row_out),
    .head_cmd        (head_cmd),
    .head_col        (head_col),
    .head_row        (head_row),
    .head_col_pred   (head_col_pred),
    .head_row_pred   (head_row_pred),
    .head_pop        (head_pop)
  );

  // LOAD STAGING
  logic                load_valid;
  logic [VEC_BITS-1:0] load_data;
  logic [4:0]          load_row;
  logic                load_pop;

  mma_load_stage u_load_stage (
    .clk           (clk),
    .reset_n       (reset_copy[UNIT_LOAD]),
    .ready_reset_n (ready_reset_n),
    .scan_en       (scan_en),
    .cg_override   (cg_override),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_data       (ld_data),
    .ld_row        (ld_row),
    .head_valid    (load_valid),
    .head_data     (load_data),
    .head_row      (load_row),
    .head_pop      (load_pop)
  );

  // ISSUE
  logic             ro_done;
  logic             store_held;
  logic             broadcast_load;
  logic             broadcast_take_load;
  logic [TILES-1:0] bc_valid;
  logic [3:0]       bc_rows [TILES];
  logic [1:0]       bc_op;
  logic             bc_size;
  logic             bc_row_signed;
  logic             bc_col_signed;
  logic [1:0]       bc_phase;

  mma_issue u_issue (
    .clk                 (clk),
    .reset_n             (reset_copy[UNIT_ISSUE]),
    .head_valid          (head_valid),
    .head_is_load        (head_is_load),
    .head_to_row_out     (head_to_row_out),
    .head_cmd            (head_cmd),
    .head_pop            (head_pop),
    .load_valid          (load_valid),
    .load_row            (load_row),
    .load_pop            (load_pop),
    .row_out_done        (ro_done),
    .store_held          (store_held),
    .broadcast_load      (broadcast_load),
    .broadcast_take_load (broadcast_take_load),
    .bc_valid            (bc_valid),
    .bc_rows             (bc_rows),
    .bc_op               (bc_op),
    .bc_size             (bc_size),
    .bc_row_signed       (bc_row_signed),
    .bc_col_signed       (bc_col_signed),
    .bc_phase            (bc_phase)
  );

  // BROADCAST DATA
  logic [VEC_BITS-1:0]  bc_col;
  logic [VEC_BITS-1:0]  bc_row;
  logic [PRED_BITS-1:0] bc_col_pred;
  logic [PRED_BITS-1:0] bc_row_pred;

  mma_broadcast u_broadcast (
    .clk           (clk),
    .scan_en       (scan_en),
    .load_enable   (broadcast_load),
    .take_load     (broadcast_take_load),
    .head_col      (head_col),
    .head_row      (head_row),
    .head_col_pred (head_col_pred),
    .head_row_pred (head_row_pred),
    .load_data     (load_data),
    .bc_col        (bc_col),
    .bc_row        (bc_row),
    .bc_col_pred   (bc_col_pred),
    .bc_row_pred   (bc_row_pred)
  );

  // STATUS AND CONFIGURATION
  logic                token_valid;
  logic                token_is_status;
  logic [TILES-1:0]    token_select;
  logic [TAG_BITS-1:0] token_tag;
  logic [VEC_BITS-1:0] status_vector;

  mma_status u_status (
    .clk            (clk),
    .reset_n        (reset_copy[UNIT_STATUS]),
    .issue_valid    (head_pop),
    .issue_opcode   (head_cmd[OPCODE_MSB:OPCODE_LSB]),
    .issue_tag      (head_cmd[TAG_MSB:TAG_LSB]),
    .issue_register (head_cmd[CFG_REG_MSB:CFG_REG_LSB]),
    .issue_data     (head_cmd[1:0]),
    .issue_tile     (head_cmd[STORE_ROW_MSB:2]),
    .row_valid      (token_valid),
    .row_is_status  (token_is_status),
    .row_select     (token_select),
    .row_tag        (token_tag),
    .status_vector  (status_vector),
    .cg_override    (cg_override)
  );

  // TILE CLOCK GATE
  // One gate stops the eight tiles' clocks while nothing is in their
  // pipelines. Its enable is the bc_valid registers themselves, so it passes
  // the edge at which a tile takes a broadcast, and the drain count holds it
  // open for the five edges after, by which a STORE's row has left the tile
  // and rd_valid has fallen. The count is loaded from the reset pin's first
  // stage, so that even a one-edge reset reaches every tile's reset register
  // and its release follows.
  localparam int TILE_DRAIN = 5;

  logic [2:0] tile_drain;

  always_ff @(posedge clk) begin
    if (!ready_reset_n) begin
      tile_drain <= 3'(TILE_DRAIN);
    end else if (|bc_valid) begin
      tile_drain <= 3'(TILE_DRAIN);
    end else if (tile_drain != 3'd0) begin
      tile_drain <= tile_drain - 3'd1;
    end
  end

`ifdef MMA_L16
  // The 16-lane derivative has a copy of the gate for each tile, on the same
  // enable, so that each stands in its tile's clock branch in place of a
  // buffer.
  logic [TILES-1:0] tile_gated_clk;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile_gate
    mma_clock_gate u_gate (
      .clk         (clk),
      .enable      ((|bc_valid) | (tile_drain != 3'd0) | cg_override),
      .test_enable (scan_en),
      .gated_clk   (tile_gated_clk[tile])
    );
  end

`define MMA_TILE_CLK(index) tile_gated_clk[index]
`else
  logic tile_clk;

  mma_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      ((|bc_valid) | (tile_drain != 3'd0) | cg_override),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );
`define MMA_TILE_CLK(index) tile_clk
`endif

  // TILES
  logic [TILES-1:0]    rd_valid;
  logic [VEC_BITS-1:0] rd_data [TILES];

  `MMA_TILE_CELL u_tile0 (
    .clk            (`MMA_TILE_CLK(0)),
    .rst_n          (reset_copy[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .bc_valid       (bc_valid[0]),
    .bc_op          (bc_op),
    .bc_rows        (bc_rows[0]),
    .bc_size        (bc_size),
    .bc_row_signed  (bc_row_signed),
    .bc_col_signed  (bc_col_signed),
    .bc_phase       (bc_phase),
    .bc_row_half    (1'b0),
    .bc_cg_override (cg_override),
    .bc_col         (bc_col),
    .bc_row         (bc_row[63:0]),
    .bc_col_pred    (bc_col_pred),
    .bc_row_pred    (bc_row_pred[7:0]),
    .rd_valid       (rd_valid[0]),
    .rd_data        (rd_data[0])
  );

  `MMA_TILE_CELL u_tile1 (
    .clk            (`MMA_TILE_CLK(1)),
    .rst_n          (reset_copy[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .bc_valid       (bc_valid[1]),
    .bc_op          (bc_op),
    .bc_rows        (bc_rows[1]),
    .bc_size        (bc_size),
    .bc_row_signed  (bc_row_signed),
    .bc_col_signed  (bc_col_signed),
    .bc_phase       (bc_phase),
    .bc_row_half    (1'b1),
    .bc_cg_override (cg_override),
    .bc_col         (bc_col),
    .bc_row         (bc_row[63:0]),
    .bc_col_pred    (bc_col_pred),
    .bc_row_pred    (bc_row_pred[7:0]),
    .rd_valid       (rd_valid[1]),
    .rd_data        (rd_data[1])
  );

  `MMA_TILE_CELL u_tile2 (
    .clk            (`MMA_TILE_CLK(2)),
    .rst_n          (reset_copy[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .bc_valid       (bc_valid[2]),
    .bc_op          (bc_op),
    .bc_rows        (bc_rows[2]),
    .bc_size        (bc_size),
    .bc_row_signed  (bc_row_signed),
    .bc_col_signed  (bc_col_signed),
    .bc_phase       (bc_phase),
    .bc_row_half    (1'b0),
    .bc_cg_override (cg_override),
    .bc_col         (bc_col),
    .bc_row         (bc_row[127:64]),
    .bc_col_pred    (bc_col_pred),
    .bc_row_pred    (bc_row_pred[15:8]),
    .rd_valid       (rd_valid[2]),
    .rd_data        (rd_data[2])
  );

  `MMA_TILE_CELL u_tile3 (
    .clk            (`MMA_TILE_CLK(3)),
    .rst_n          (reset_copy[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .bc_valid       (bc_valid[3]),
    .bc_op          (bc_op),
    .bc_rows        (bc_rows[3]),
    .bc_size        (bc_size),
    .bc_row_signed  (bc_row_signed),
    .bc_col_signed  (bc_col_signed),
    .bc_phase       (bc_phase),
    .bc_row_half    (1'b1),
    .bc_cg_override (cg_override),
    .bc_col         (bc_col),
    .bc_row         (bc_row[127:64]),
    .bc_col_pred    (bc_col_pred),
    .bc_row_pred    (bc_row_pred[15:8]),
    .rd_valid       (rd_valid[3]),
    .rd_data        (rd_data[3])
  );

  `MMA_TILE_CELL u_tile4 (
    .clk            (`MMA_TILE_CLK(4)),
    .rst_n          (reset_copy[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .bc_valid       (bc_valid[4]),
    .bc_op          (bc_op),
    .bc_rows        (bc_rows[4]),
    .bc_size        (bc_size),
    .bc_row_signed  (bc_row_signed),
    .bc_col_signed  (bc_col_signed),
    .bc_phase       (bc_phase),
    .bc_row_half    (1'b0),
    .bc_cg_override (cg_override),
    .bc_col         (bc_col),
    .bc_row         (bc_row[191:128]),
    .bc_col_pred    (bc_col_pred),
    .bc_row_pred    (bc_row_pred[23:16]),
    .rd_valid       (rd_valid[4]),
    .rd_data        (rd_data[4])
  );

  `MMA_TILE_CELL u_tile5 (
    .clk            (`MMA_TILE_CLK(5)),
    .rst_n          (reset_copy[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .bc_valid       (bc_valid[5]),
    .bc_op          (bc_op),
    .bc_rows        (bc_rows[5]),
    .bc_size        (bc_size),
    .bc_row_signed  (bc_row_signed),
    .bc_col_signed  (bc_col_signed),
    .bc_phase       (bc_phase),
    .bc_row_half    (1'b1),
    .bc_cg_override (cg_override),
    .bc_col         (bc_col),
    .bc_row         (bc_row[191:128]),
    .bc_col_pred    (bc_col_pred),
    .bc_row_pred    (bc_row_pred[23:16]),
    .rd_valid       (rd_valid[5]),
    .rd_data        (rd_data[5])
  );

  `MMA_TILE_CELL u_tile6 (
    .clk            (`MMA_TILE_CLK(6)),
    .rst_n          (reset_copy[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .bc_valid       (bc_valid[6]),
    .bc_op          (bc_op),
    .bc_rows        (bc_rows[6]),
    .bc_size        (bc_size),
    .bc_row_signed  (bc_row_signed),
    .bc_col_signed  (bc_col_signed),
    .bc_phase       (bc_phase),
    .bc_row_half    (1'b0),
    .bc_cg_override (cg_override),
    .bc_col         (bc_col),
    .bc_row         (bc_row[255:192]),
    .bc_col_pred    (bc_col_pred),
    .bc_row_pred    (bc_row_pred[31:24]),
    .rd_valid       (rd_valid[6]),
    .rd_data        (rd_data[6])
  );

  `MMA_TILE_CELL u_tile7 (
    .clk            (`MMA_TILE_CLK(7)),
    .rst_n          (reset_copy[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .bc_valid       (bc_valid[7]),
    .bc_op          (bc_op),
    .bc_rows        (bc_rows[7]),
    .bc_size        (bc_size),
    .bc_row_signed  (bc_row_signed),
    .bc_col_signed  (bc_col_signed),
    .bc_phase       (bc_phase),
    .bc_row_half    (1'b1),
    .bc_cg_override (cg_override),
    .bc_col         (bc_col),
    .bc_row         (bc_row[255:192]),
    .bc_col_pred    (bc_col_pred),
    .bc_row_pred    (bc_row_pred[31:24]),
    .rd_valid       (rd_valid[7]),
    .rd_data        (rd_data[7])
  );
  // The top's own chains are stitched after layout.
  assign scan_out[SCAN_BITS-1:TILES*TILE_CHAINS] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CHAINS-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[SCAN_BITS-1:TILES*TILE_CHAINS];

  // ROW MUX
  logic                row_valid;
  logic [VEC_BITS-1:0] row_data;
  logic [TAG_BITS-1:0] row_tag;

  mma_row_mux u_row_mux (
    .clk             (clk),
    .reset_n         (reset_copy[UNIT_ROW_MUX]),
    .scan_en         (scan_en),
    .cg_override     (cg_override),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .token_valid     (token_valid),
    .token_is_status (token_is_status),
    .token_select    (token_select),
    .token_tag       (token_tag),
    .status_vector   (status_vector),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .row_tag         (row_tag)
  );

  // STORE STAGING AND ROW OUT
  mma_store_stage u_store_stage (
    .clk           (clk),
    .reset_n       (reset_copy[UNIT_STORE]),
    .ready_reset_n (ready_reset_n),
    .scan_en       (scan_en),
    .cg_override   (cg_override),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .row_tag       (row_tag),
    .ro_valid      (ro_valid),
    .ro_ready      (ro_ready),
    .ro_data       (ro_data),
    .ro_tag        (ro_tag),
    .ro_done       (ro_done),
    .rows_held     (store_held)
  );

endmodule

`undef MMA_TILE_CELL
`undef MMA_TILE_CLK
