// Issue checks at the queue head and the broadcast control register.
module mma_issue
  import mma_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  // QUEUE HEAD
  input  logic                head_valid,
  input  logic                head_is_load,
  input  logic                head_to_row_out,
  input  logic [CMD_BITS-1:0] head_cmd,
  output logic                head_pop,

  // LOAD STAGING HEAD
  input  logic                load_valid,
  input  logic [4:0]          load_row,
  output logic                load_pop,

  // ROW OUT
  input  logic                row_out_done,
  input  logic                store_held,

  // BROADCAST DATA
  output logic                broadcast_load,
  output logic                broadcast_take_load,

  // TILE CONTROL
  output logic [TILES-1:0]    bc_valid,
  output logic [3:0]          bc_rows [TILES],
  output logic [1:0]          bc_op,
  output logic                bc_size,
  output logic                bc_row_signed,
  output logic                bc_col_signed,
  output logic [1:0]          bc_phase
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset_n;
  end

  // DECODE
  // The checks use the flags that the queue decoded when the entry arrived,
  // the broadcast control the full command.
  logic [2:0] opcode;
  logic       is_mopa;
  logic       is_zero;
  logic       is_load;
  logic       is_store;
  logic       size;

  assign opcode = head_cmd[OPCODE_MSB:OPCODE_LSB];
  assign is_mopa = opcode == OP_MOPA;
  assign is_zero = opcode == OP_ZERO;
  assign is_load = opcode == OP_LOAD;
  assign is_store = opcode == OP_STORE;
  assign size = head_cmd[MOPA_SIZE_BIT];

  // STORE STAGING SLOTS
  // A STORE or STATUS reserves its row-out slot here and frees it an edge
  // after its row is taken on the row-out port, which keeps ro_ready off
  // this counter.
  logic [6:0] slots_used;
  logic       slot_free;
  logic       row_out_done_q;
  logic       store_held_q;
  logic       store_parity;

  // STORE PACING
  // While the store staging held rows at the last edge, STOREs and STATUSes
  // issue only at edges where store_parity is high, so their rows reach the
  // staging every other cycle and a read fits between them. The flag is
  // registered because the staging is far from issue. Neither register has
  // a reset pin: the flag follows the staging's reset, and the parity's data
  // term holds it low through reset.
  always_ff @(posedge clk) begin
    store_held_q <= store_held;
    store_parity <= reset_q & !store_parity;
  end

  assign slot_free = (slots_used < 7'(STORE_DEPTH)) & (!store_held_q | store_parity);

  // ISSUE
  logic busy;
  logic mopa_active;
  logic [1:0] last_phase;

  assign busy = mopa_active & (bc_phase != last_phase);
  assign head_pop = head_valid & !busy & (!head_is_load | load_valid) & (!head_to_row_out | slot_free);
  assign load_pop = head_pop & head_is_load;

  // The broadcast data take the head whenever they are not holding a MOPA,
  // so their gate waits on no issue check. Data loaded without an issue
  // go out with bc_valid low.
  assign broadcast_load = head_valid & !busy;
  assign broadcast_take_load = is_load;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      row_out_done_q <= 1'b0;
      slots_used <= 7'd0;
    end else begin
      row_out_done_q <= row_out_done;
      slots_used <= slots_used + 7'(head_pop & head_to_row_out) - 7'(row_out_done_q);
    end
  end

  // PER-TILE CONTROL
  logic [TILES-1:0] tile_valid;
  logic [3:0]       tile_rows [TILES];
  logic [3:0]       command_rows;       // MOPA and STORE
  logic [3:0]       load_rows;
  logic [1:0]       tile_op;

  assign command_rows = 4'b0001 << head_cmd[1:0];
  assign load_rows = 4'b0001 << load_row[1:0];

  always_comb begin
    for (int p = 0; p < TILES; p++) begin
      tile_valid[p] = 1'b0;
      tile_rows[p] = 4'b0000;
      if (is_mopa) begin
        tile_valid[p] = !size | (head_cmd[MOPA_TILE_MSB] == 1'(p % 2));
        tile_rows[p] = command_rows;
      end else if (is_zero) begin
        tile_rows[p] = head_cmd[4 * (p % 2) +: 4];
        tile_valid[p] = |tile_rows[p];
      end else if (is_load) begin
        tile_valid[p] = load_row[4:2] == 3'(p);
        tile_rows[p] = load_rows;
      end else if (is_store) begin
        tile_valid[p] = head_cmd[STORE_ROW_MSB:2] == 3'(p);
        tile_rows[p] = command_rows;
      end
    end
  end

  always_comb begin
    case (1'b1)
      is_zero: tile_op = TILE_ZERO;
      is_load: tile_op = TILE_LOAD;
      is_store: tile_op = TILE_STORE;
      default: tile_op = TILE_MOPA;
    endcase
  end

  // BROADCAST CONTROL REGISTER
  // A MOPA stays here for one cycle a phase, so the next command waits while
  // busy is set. Only the valid bits wait on the issue checks.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      bc_valid <= '0;
      mopa_active <= 1'b0;
      bc_phase <= 2'd0;
    end else if (head_pop) begin
      bc_valid <= tile_valid;
      mopa_active <= is_mopa;
      bc_phase <= 2'd0;
    end else if (busy) begin
      bc_phase <= bc_phase + 2'd1;
    end else begin
      bc_valid <= '0;
      mopa_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      last_phase <= 2'd0;
      bc_op <= TILE_MOPA;
      bc_size <= 1'b0;
      bc_row_signed <= 1'b0;
      bc_col_signed <= 1'b0;
      for (int p = 0; p < TILES; p++) begin
        bc_rows[p] <= 4'b0000;
      end
    end else if (!busy) begin
      last_phase <= size ? 2'(PHASES_INT16 - 1) : 2'(PHASES_INT8 - 1);
      bc_op <= tile_op;
      bc_size <= size;
      bc_row_signed <= head_cmd[MOPA_ROW_SIGNED_BIT];
      bc_col_signed <= head_cmd[MOPA_COL_SIGNED_BIT];
      bc_rows <= tile_rows;
    end
  end

endmodule
