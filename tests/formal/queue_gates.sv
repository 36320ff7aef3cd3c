module queue_gates
  import mma_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 ready_reset_n,
  input  logic                 scan_en,
  input  logic                 cg_override,
  input  logic                 op_valid,
  input  logic [VEC_BITS-1:0]  op_col,
  input  logic [VEC_BITS-1:0]  op_row,
  input  logic [PRED_BITS-1:0] op_col_pred,
  input  logic [PRED_BITS-1:0] op_row_pred,
  input  logic [CMD_BITS-1:0]  op_cmd,
  input  logic                 head_pop
);

  mma_op_queue u_queue (
    .clk             (clk),
    .reset_n         (reset_n),
    .ready_reset_n   (ready_reset_n),
    .scan_en         (scan_en),
    .cg_override     (cg_override),
    .op_valid        (op_valid),
    .op_ready        (),
    .op_col          (op_col),
    .op_row          (op_row),
    .op_col_pred     (op_col_pred),
    .op_row_pred     (op_row_pred),
    .op_cmd          (op_cmd),
    .head_valid      (),
    .head_is_load    (),
    .head_to_row_out (),
    .head_cmd        (),
    .head_col        (),
    .head_row        (),
    .head_col_pred   (),
    .head_row_pred   (),
    .head_pop        (head_pop)
  );

  // START
  // The queue starts from an arbitrary state with reset_n low at the first
  // edge, and is in its reset state from the third cycle on.
  logic [1:0] cycle = 2'd0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  always_comb begin
    if (cycle == 2'd0) begin
      assume (!reset_n);
    end
  end

  // MACRO CLOCK PINS
  logic [7:0] agree;

  access_witness u_col_west (
    .clk       (clk),
    .macro_clk (u_queue.u_col_w.u_macro.clk),
    .access    (u_queue.u_col_w.u_macro.ce_in),
    .agree     (agree[0])
  );

  access_witness u_col_east (
    .clk       (clk),
    .macro_clk (u_queue.u_col_e.u_macro.clk),
    .access    (u_queue.u_col_e.u_macro.ce_in),
    .agree     (agree[1])
  );

  access_witness u_row_west (
    .clk       (clk),
    .macro_clk (u_queue.u_row_w.u_macro.clk),
    .access    (u_queue.u_row_w.u_macro.ce_in),
    .agree     (agree[2])
  );

  access_witness u_row_east (
    .clk       (clk),
    .macro_clk (u_queue.u_row_e.u_macro.clk),
    .access    (u_queue.u_row_e.u_macro.ce_in),
    .agree     (agree[3])
  );

  access_witness u_pred_write (
    .clk       (clk),
    .macro_clk (u_queue.u_pred_file.u_macro.wclk),
    .access    (u_queue.u_pred_file.u_macro.wen_in),
    .agree     (agree[4])
  );

  access_witness u_pred_read (
    .clk       (clk),
    .macro_clk (u_queue.u_pred_file.u_macro.rclk),
    .access    (u_queue.u_pred_file.u_macro.ren_in),
    .agree     (agree[5])
  );

  access_witness u_cmd_write (
    .clk       (clk),
    .macro_clk (u_queue.u_cmd_file.u_macro.wclk),
    .access    (u_queue.u_cmd_file.u_macro.wen_in),
    .agree     (agree[6])
  );

  access_witness u_cmd_read (
    .clk       (clk),
    .macro_clk (u_queue.u_cmd_file.u_macro.rclk),
    .access    (u_queue.u_cmd_file.u_macro.ren_in),
    .agree     (agree[7])
  );

  always_comb begin
    if (cycle == 2'd2) begin
      assume (&agree);
    end
    if (cycle[1]) begin
      col_west: assert (agree[0]);
      col_east: assert (agree[1]);
      row_west: assert (agree[2]);
      row_east: assert (agree[3]);
      pred_write: assert (agree[4]);
      pred_read: assert (agree[5]);
      cmd_write: assert (agree[6]);
      cmd_read: assert (agree[7]);
    end
  end

endmodule
