// Command token pipeline, event counters, CTRL register and the status vector.
module mma_status
  import mma_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  // ISSUED COMMAND
  input  logic                issue_valid,
  input  logic [2:0]          issue_opcode,
  input  logic [TAG_BITS-1:0] issue_tag,
  input  logic [1:0]          issue_register,
  input  logic [1:0]          issue_data,
  input  logic [2:0]          issue_tile,

  // ROW MUX STAGE
  output logic                row_valid,
  output logic                row_is_status,
  output logic [TILES-1:0]    row_select,
  output logic [TAG_BITS-1:0] row_tag,
  output logic [VEC_BITS-1:0] status_vector,

  // CONFIGURATION
  output logic                cg_override
);

  // The token leaves the broadcast stage with the command and reaches the
  // row mux with a STORE's row, so counts and CFG writes act in command order.
  localparam int STAGES = 6;
  localparam int COUNTERS = 5;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset_n;
  end

  // TOKEN PIPELINE
  logic [STAGES-1:0]   token_valid;
  logic [2:0]          token_opcode [STAGES];
  logic [TAG_BITS-1:0] token_tag [STAGES];
  logic [1:0]          token_register [STAGES];
  logic [1:0]          token_data [STAGES];
  logic [2:0]          token_tile [STAGES-1];
  logic [TILES-1:0]    token_select;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[STAGES-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    token_opcode[0] <= issue_opcode;
    token_tag[0] <= issue_tag;
    token_register[0] <= issue_register;
    token_data[0] <= issue_data;
    token_tile[0] <= issue_tile;
    for (int s = 1; s < STAGES; s++) begin
      token_opcode[s] <= token_opcode[s-1];
      token_tag[s] <= token_tag[s-1];
      token_register[s] <= token_register[s-1];
      token_data[s] <= token_data[s-1];
    end
    for (int s = 1; s < STAGES - 1; s++) begin
      token_tile[s] <= token_tile[s-1];
    end
  end

  // The row mux select is decoded a stage early, so the tile read data meet
  // only the AND-OR of the mux on their way to its register.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      token_select <= '0;
    end else begin
      token_select <= '0;
      if (token_valid[STAGES-2] && (token_opcode[STAGES-2] == OP_STORE)) begin
        token_select[token_tile[STAGES-2]] <= 1'b1;
      end
    end
  end

  // LAST STAGE DECODE
  logic       last_valid;
  logic [2:0] last_opcode;
  logic       write_ctrl;
  logic       write_clear;
  logic [COUNTERS-1:0] count_event;

  assign last_valid = token_valid[STAGES-1];
  assign last_opcode = token_opcode[STAGES-1];
  assign write_ctrl = last_valid & (last_opcode == OP_CFG) & (token_register[STAGES-1] == CFG_CTRL);
  assign write_clear = last_valid & (last_opcode == OP_CFG) & (token_register[STAGES-1] == CFG_CLEAR);

  assign count_event[0] = last_valid & (last_opcode == OP_MOPA);
  assign count_event[1] = last_valid & (last_opcode == OP_ZERO);
  assign count_event[2] = last_valid & (last_opcode == OP_LOAD);
  assign count_event[3] = last_valid & (last_opcode == OP_STORE);
  assign count_event[4] = last_valid & (last_opcode == OP_STATUS);

  assign row_valid = count_event[3] | count_event[4];
  assign row_is_status = count_event[4];
  assign row_select = token_select;
  assign row_tag = token_tag[STAGES-1];

  // CTRL
  logic [1:0] ctrl;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ctrl <= CTRL_RESET_VALUE;
    end else if (write_ctrl) begin
      ctrl <= token_data[STAGES-1];
    end
  end

  assign cg_override = ctrl[CTRL_CG_OVERRIDE_BIT];

  // COUNTERS
  // A STATUS samples the counters before its own count is added. Each
  // counter is two halves, and a flag prepared an edge early says that the
  // low half is at its last value, so no carry crosses the whole word.
  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] low_full;
  logic [COUNTERS-1:0] count_now;

  assign count_now = count_event & {COUNTERS{ctrl[CTRL_COUNT_ENABLE_BIT]}};

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!reset_q || write_clear) begin
        counter[c] <= 32'd0;
        low_full[c] <= 1'b0;
      end else if (count_now[c]) begin
        counter[c][15:0] <= counter[c][15:0] + 16'd1;
        low_full[c] <= counter[c][15:0] == 16'hfffe;
        if (low_full[c]) begin
          counter[c][31:16] <= counter[c][31:16] + 16'd1;
        end
      end
    end
  end

  // STATUS VECTOR
  assign status_vector = {
    BLOCK_ID,
    32'(LANES),
    30'd0,
    ctrl,
    counter[4],
    counter[3],
    counter[2],
    counter[1],
    counter[0]
  };

endmodule
