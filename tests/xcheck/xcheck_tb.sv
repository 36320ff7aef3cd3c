// Four-state testbench that starts the block from unknown state and holds its control outputs known after reset.
`timescale 1ns / 1ps

// DESIGN UNDER TEST
`ifdef MMA_L16
`define MMA_BENCH_DUT mma_top_l16
`else
`define MMA_BENCH_DUT mma_top
`endif

module xcheck_tb;
  import mma_pkg::*;

  localparam int ROWS_OUT = 7;
  localparam int EDGE_LIMIT = 2000;

  // SETTINGS
  // reset_edges is the number of rising edges that sample rst_n low, one at
  // the minimum length (Figwort-MMA interface, Reset). skip_zero sends a NOP
  // in place of the first ZERO, so the stores read undefined rows.
  real period = 0.6896;
  int reset_edges = 1;
  int skip_zero = 0;
  int seed = 1;

  // CLOCK
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) clk = !clk;
  end

  // DUT
  logic                 rst_n;
  logic                 op_valid;
  logic                 op_ready;
  logic [VEC_BITS-1:0]  op_col;
  logic [VEC_BITS-1:0]  op_row;
  logic [PRED_BITS-1:0] op_col_pred;
  logic [PRED_BITS-1:0] op_row_pred;
  logic [CMD_BITS-1:0]  op_cmd;
  logic                 ld_valid;
  logic                 ld_ready;
  logic [VEC_BITS-1:0]  ld_data;
  logic [4:0]           ld_row;
  logic                 ro_valid;
  logic                 ro_ready;
  logic [VEC_BITS-1:0]  ro_data;
  logic [TAG_BITS-1:0]  ro_tag;
  logic                 scan_en;
  logic [SCAN_BITS-1:0] scan_in;
  logic [SCAN_BITS-1:0] scan_out;

  `MMA_BENCH_DUT dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .op_valid    (op_valid),
    .op_ready    (op_ready),
    .op_col      (op_col),
    .op_row      (op_row),
    .op_col_pred (op_col_pred),
    .op_row_pred (op_row_pred),
    .op_cmd      (op_cmd),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_data     (ld_data),
    .ld_row      (ld_row),
    .ro_valid    (ro_valid),
    .ro_ready    (ro_ready),
    .ro_data     (ro_data),
    .ro_tag      (ro_tag),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // COMMANDS
  function automatic logic [CMD_BITS-1:0] command(logic [2:0] opcode, logic [20:0] fields);
    return {opcode, fields};
  endfunction

  logic [CMD_BITS-1:0] commands [$];

  initial begin
    commands.push_back(command(OP_ZERO, 21'h0000FF));
    commands.push_back(command(OP_MOPA, 21'h0C0000));            // INT8 signed by signed into ZA0.S
    commands.push_back(command(OP_MOPA, 21'h100001));            // INT16 unsigned into ZA1.D
    commands.push_back(command(OP_LOAD, 21'h000000));
    commands.push_back(command(OP_CFG, 21'h000003));             // CTRL: gate override, counters on
    commands.push_back(command(OP_MOPA, 21'h080002));            // INT8 signed by unsigned into ZA2.S
    commands.push_back(command(OP_STORE, 21'h000100));           // row 0, tag 1
    commands.push_back(command(OP_STORE, 21'h000205));           // row 5, tag 2
    commands.push_back(command(OP_STORE, 21'h000301));           // row 1, tag 3
    commands.push_back(command(OP_STATUS, 21'h000400));          // tag 4
    commands.push_back(command(OP_CFG, 21'h000002));
    commands.push_back(command(OP_NOP, 21'h000000));
    commands.push_back(command(OP_STORE, 21'h000509));           // row 9, tag 5
    commands.push_back(command(OP_RESERVED, 21'h000000));
    commands.push_back(command(OP_STORE, 21'h00061F));           // row 31, tag 6
    commands.push_back(command(OP_STORE, 21'h000702));           // row 2, tag 7
  end

  // X-START RESET, THEN TRAFFIC
  // Until E0 every input but the clock is unknown. Afterwards data inputs
  // stay unknown whenever their valid is low.
  int edges_after_reset = -1;
  int rows_out = 0;
  int errors = 0;

  task automatic idle_inputs();
    op_valid = 1'b0;
    op_col = 'x;
    op_row = 'x;
    op_col_pred = 'x;
    op_row_pred = 'x;
    op_cmd = 'x;
    ld_valid = 1'b0;
    ld_data = 'x;
    ld_row = 'x;
  endtask

  task automatic send_command(logic [CMD_BITS-1:0] value);
    op_valid = 1'b1;
    op_cmd = value;
    op_col = {8{$urandom()}};
    op_row = {8{$urandom()}};
    op_col_pred = $urandom();
    op_row_pred = $urandom();
    do @(posedge clk); while (op_ready !== 1'b1);
    #(period / 4.0);
    idle_inputs();
  endtask

  initial begin
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("skip_zero=%d", skip_zero));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rst_n = 1'bx;
    scan_en = 1'b0;
    scan_in = 'x;
    ro_ready = 1'bx;
    op_valid = 1'bx;
    op_col = 'x;
    op_row = 'x;
    op_col_pred = 'x;
    op_row_pred = 'x;
    op_cmd = 'x;
    ld_valid = 1'bx;
    ld_data = 'x;
    ld_row = 'x;
    repeat (3) @(posedge clk);

    #(period / 4.0);
    rst_n = reset_edges > 0 ? 1'b0 : 1'b1;
    repeat (reset_edges > 0 ? reset_edges : 1) @(posedge clk);
    edges_after_reset = 0;
    #(period / 4.0);
    rst_n = 1'b1;
    ro_ready = 1'b1;
    idle_inputs();

    // IDLE
    repeat (24) @(posedge clk);
    #(period / 4.0);

    // LOAD ROW AND COMMANDS
    fork
      begin
        ld_valid = 1'b1;
        ld_row = 5'd5;
        ld_data = {8{$urandom()}};
        do @(posedge clk); while (ld_ready !== 1'b1);
        #(period / 4.0);
        ld_valid = 1'b0;
        ld_data = 'x;
        ld_row = 'x;
      end
      begin
        foreach (commands[index]) begin
          send_command(index == 0 && skip_zero ? command(OP_NOP, 21'h0) : commands[index]);
        end
      end
    join
  end

  // BACK-PRESSURE ON ROW OUT
  always @(negedge clk) begin
    if (edges_after_reset > 24) begin
      ro_ready <= 1'($urandom_range(0, 3) != 0);
    end
  end

  // CHECKS
  // Sampled in the middle of every cycle from the one after E0 on.
  always @(negedge clk) begin
    if (edges_after_reset >= 0) begin
      if ($isunknown({op_ready, ld_ready, ro_valid})) begin
        $display("XCHECK FAIL: %0d cycles after reset, op_ready %b ld_ready %b ro_valid %b", edges_after_reset,
                 op_ready, ld_ready, ro_valid);
        errors++;
      end else if (ro_valid && $isunknown({ro_data, ro_tag})) begin
        $display("XCHECK FAIL: %0d cycles after reset, ro_valid is high with unknown bits in ro_data or ro_tag %h",
                 edges_after_reset, ro_tag);
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    if (edges_after_reset >= 0) begin
      edges_after_reset++;
      if (ro_valid === 1'b1 && ro_ready === 1'b1) begin
        rows_out++;
      end
    end
    if (errors >= 10 || rows_out == ROWS_OUT || edges_after_reset == EDGE_LIMIT) begin
      if (errors == 0 && rows_out == ROWS_OUT) begin
        $display("XCHECK PASS: control outputs known in all %0d cycles after reset, %0d rows out known",
                 edges_after_reset, rows_out);
      end else begin
        $display("XCHECK FAIL: %0d unknown outputs, %0d of %0d rows out in %0d cycles", errors, rows_out, ROWS_OUT,
                 edges_after_reset);
      end
      $finish;
    end
  end

endmodule

`undef MMA_BENCH_DUT
