module issue_contract
  import mma_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                head_valid,
  input  logic                head_is_load,
  input  logic                head_to_row_out,
  input  logic [CMD_BITS-1:0] head_cmd,
  input  logic                load_valid,
  input  logic [4:0]          load_row,
  input  logic                row_out_done
);

  logic load_pop;

  mma_issue u_issue (
    .clk                 (clk),
    .reset_n             (reset_n),
    .head_valid          (head_valid),
    .head_is_load        (head_is_load),
    .head_to_row_out     (head_to_row_out),
    .head_cmd            (head_cmd),
    .head_pop            (),
    .load_valid          (load_valid),
    .load_row            (load_row),
    .load_pop            (load_pop),
    .row_out_done        (row_out_done),
    .broadcast_load      (),
    .broadcast_take_load (),
    .bc_valid            (),
    .bc_rows             (),
    .bc_op               (),
    .bc_size             (),
    .bc_row_signed       (),
    .bc_col_signed       (),
    .bc_phase            ()
  );

  // In mma_top, load_valid is the load stage's head_valid and load_pop its
  // head_pop.
  always_comb begin
    assert (!load_pop || load_valid);
  end

endmodule
