// Testbench that runs a short workload through the block, drains it and holds every port idle over the activity window.
`timescale 1ns / 1ps

// DESIGN UNDER TEST
`ifdef MMA_L16
`define MMA_BENCH_DUT mma_top_l16
`else
`define MMA_BENCH_DUT mma_top
`endif

module idle_tb;

  // SETTINGS
  real period = 0.6896;
  int idle_edges = 1200;
  int drain_edges = 32;                       // edges after the last row before the window
  int edge_limit = 3000;                      // edges from reset to the end of the drain
  int skip_drain = 0;                         // start the window with commands in flight
  string dump_file = "idle.vcd";

  localparam int SCAN_BITS = 38;
  localparam logic [31:0] BLOCK_ID = 32'h4D4D4131;

  // OPCODES
  localparam logic [2:0] OP_NOP = 3'd0;
  localparam logic [2:0] OP_MOPA = 3'd1;
  localparam logic [2:0] OP_ZERO = 3'd2;
  localparam logic [2:0] OP_LOAD = 3'd3;
  localparam logic [2:0] OP_STORE = 3'd4;
  localparam logic [2:0] OP_STATUS = 3'd5;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [SCAN_BITS-1:0] scan_in = '0;
  logic [SCAN_BITS-1:0] scan_out;
  logic op_valid = 1'b0;
  logic op_ready;
  logic [255:0] op_col = '0;
  logic [255:0] op_row = '0;
  logic [31:0] op_col_pred = '0;
  logic [31:0] op_row_pred = '0;
  logic [23:0] op_cmd = '0;
  logic ld_valid = 1'b0;
  logic ld_ready;
  logic [255:0] ld_data = '0;
  logic [4:0] ld_row = '0;
  logic ro_valid;
  logic ro_ready = 1'b1;
  logic [255:0] ro_data;
  logic [7:0] ro_tag;
  logic window_mark = 1'b0;                   // toggles at both ends of the window, so the dump spans it

  `MMA_BENCH_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_col(op_col),
    .op_row(op_row),
    .op_col_pred(op_col_pred),
    .op_row_pred(op_row_pred),
    .op_cmd(op_cmd),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_data(ld_data),
    .ld_row(ld_row),
    .ro_valid(ro_valid),
    .ro_ready(ro_ready),
    .ro_data(ro_data),
    .ro_tag(ro_tag)
  );

  // CLOCK
  // Each edge is placed from its own absolute time, so the rounding of a
  // half period to the time step never adds up over the window.
  longint half_periods = 0;

  initial begin
    forever begin
      half_periods++;
      #(half_periods * period / 2.0 - $realtime);
      clk = !clk;
    end
  end

  // WORKLOAD
  typedef struct {
    logic [23:0] cmd;
    logic [255:0] col;
    logic [255:0] row;
    logic [31:0] col_pred;
    logic [31:0] row_pred;
  } command_t;

  typedef struct {
    logic [255:0] data;
    logic [4:0] index;
  } load_t;

  command_t commands[$];
  load_t loads[$];
  int loads_early = 4;                        // rows offered before the first command
  int late_load_edge = 60;                    // edge of the last row, with its LOAD waiting at the head

  function automatic logic [255:0] random_vector();
    logic [255:0] vector;
    for (int word = 0; word < 8; word++) begin
      vector[32*word +: 32] = $urandom;
    end
    return vector;
  endfunction

  function automatic void add(logic [23:0] cmd);
    command_t entry;
    entry.cmd = cmd;
    entry.col = random_vector();
    entry.row = random_vector();
    entry.col_pred = '1;
    entry.row_pred = '1;
    commands.push_back(entry);
  endfunction

  function automatic void add_mopa(bit int16, bit row_signed, bit col_signed, int tile);
    add({OP_MOPA, int16, row_signed, col_signed, 15'd0, 3'(tile)});
    commands[$].col_pred = ~(32'h1 << ($urandom % 32));
    commands[$].row_pred = ~(32'h3 << (2 * ($urandom % 16)));
  endfunction

  function automatic void add_store(int row, int tag);
    add({OP_STORE, 5'd0, 8'(tag), 3'd0, 5'(row)});
  endfunction

  function automatic void build_workload();
    load_t row;
    for (int index = 0; index < 5; index++) begin
      row.data = random_vector();
      row.index = 5'(3 + 7 * index);
      loads.push_back(row);
    end

    add({OP_ZERO, 13'd0, 8'hFF});
    add({OP_LOAD, 21'd0});
    add_mopa(0, 1, 1, 0);
    add_mopa(0, 0, 0, 1);
    add_mopa(1, 1, 1, 2);
    add_mopa(1, 1, 0, 5);
    add_mopa(0, 0, 1, 3);
    add({OP_LOAD, 21'd0});
    add_mopa(0, 1, 1, 0);
    add_mopa(1, 0, 1, 6);
    add_store(0, 1);
    add_store(1, 2);
    add_store(2, 3);
    add({OP_LOAD, 21'd0});
    add({OP_LOAD, 21'd0});
    add_mopa(0, 1, 1, 3);
    add_store(3, 4);
    add_store(10, 5);
    add({OP_STATUS, 5'd0, 8'd6, 8'd0});
    add({OP_LOAD, 21'd0});
    add_mopa(1, 1, 1, 5);
    add_mopa(0, 1, 0, 1);
    add_store(5, 7);
    add_store(31, 8);
    add_store(17, 9);
    add({OP_NOP, 21'd0});
    add_store(13, 10);
    add_store(24, 11);
    add({OP_STATUS, 5'd0, 8'd12, 8'd0});
  endfunction

  // REFERENCE
  // ZA and the counters as the interface note defines them. The workload
  // clears ZA first, so every row that it stores is defined.
  logic [255:0] za[32];
  logic [31:0] counts[5];
  int load_taken = 0;

  typedef struct {
    logic [255:0] data;
    logic [7:0] tag;
  } row_out_t;

  row_out_t expected[$];

  function automatic longint element(logic [255:0] vector, int index, int bits, bit is_signed);
    logic [15:0] value;
    value = bits == 8 ? 16'(vector[8*index +: 8]) : vector[16*index +: 16];
    if (!is_signed) begin
      return longint'(bits == 8 ? {8'd0, value[7:0]} : value);
    end
    return bits == 8 ? longint'(signed'(value[7:0])) : longint'(signed'(value));
  endfunction

  function automatic void execute(command_t entry);
    logic [2:0] opcode;
    bit int16;
    bit row_signed;
    bit col_signed;
    int tile;
    longint sum;
    int za_row;
    logic [255:0] status;
    opcode = entry.cmd[23:21];
    int16 = entry.cmd[20];
    row_signed = entry.cmd[19];
    col_signed = entry.cmd[18];
    tile = int'(entry.cmd[2:0]);
    case (opcode)
      OP_MOPA: begin
        counts[0]++;
        if (!int16) begin
          for (int i = 0; i < 8; i++) begin
            za_row = 4 * i + (tile % 4);
            for (int j = 0; j < 8; j++) begin
              sum = 0;
              for (int b = 0; b < 4; b++) begin
                if (entry.row_pred[4*i+b] && entry.col_pred[4*j+b]) begin
                  sum += element(entry.row, 4 * i + b, 8, row_signed) * element(entry.col, 4 * j + b, 8, col_signed);
                end
              end
              za[za_row][32*j +: 32] = za[za_row][32*j +: 32] + 32'(sum);
            end
          end
        end else begin
          for (int i = 0; i < 4; i++) begin
            za_row = 8 * i + tile;
            for (int j = 0; j < 4; j++) begin
              sum = 0;
              for (int b = 0; b < 4; b++) begin
                if (entry.row_pred[8*i+2*b] && entry.col_pred[8*j+2*b]) begin
                  sum += element(entry.row, 4 * i + b, 16, row_signed) * element(entry.col, 4 * j + b, 16, col_signed);
                end
              end
              za[za_row][64*j +: 64] = za[za_row][64*j +: 64] + 64'(sum);
            end
          end
        end
      end
      OP_ZERO: begin
        counts[1]++;
        for (int r = 0; r < 32; r++) begin
          if (entry.cmd[r % 8]) begin
            za[r] = '0;
          end
        end
      end
      OP_LOAD: begin
        counts[2]++;
        za[loads[load_taken].index] = loads[load_taken].data;
        load_taken++;
      end
      OP_STORE: begin
        counts[3]++;
        expected.push_back('{data: za[entry.cmd[4:0]], tag: entry.cmd[15:8]});
      end
      OP_STATUS: begin
        for (int word = 0; word < 5; word++) begin
          status[32*word +: 32] = counts[word];
        end
        status[191:160] = 32'd2;
        status[223:192] = 32'd0;
        status[255:224] = BLOCK_ID;
        expected.push_back('{data: status, tag: entry.cmd[15:8]});
        counts[4]++;
      end
      default: ;
    endcase
  endfunction

  // CHECKS
  int errors = 0;
  int edges = 0;
  int rows_out = 0;
  int last_row_edge = 0;
  bit in_window = 1'b0;

  task automatic report_error(string message);
    errors++;
    if (errors <= 10) begin
      $display("IDLE FAIL: edge %0d: %s", edges, message);
    end
  endtask

  // The lane count (word 6) is the build's, and the bench takes it from the
  // first status row.
  task automatic check_row(logic [255:0] data, logic [7:0] tag);
    row_out_t want;
    if (expected.size() == 0) begin
      report_error($sformatf("row with tag %0d when none was expected", tag));
      return;
    end
    want = expected.pop_front();
    if (want.data[255:224] == BLOCK_ID) begin
      want.data[223:192] = data[223:192];
      if (data[223:192] != 32'd32 && data[223:192] != 32'd16) begin
        report_error($sformatf("status row gives %0d lanes", data[223:192]));
      end
    end
    if (tag != want.tag) begin
      report_error($sformatf("row tag %0d, expected %0d", tag, want.tag));
    end else if (data !== want.data) begin
      report_error($sformatf("row with tag %0d is %h, expected %h", tag, data, want.data));
    end
  endtask

  // HANDSHAKES
  // Ports are driven and sampled at the falling edge. A transfer happened at
  // the rising edge before if valid and ready were both high at the falling
  // edge before it, since ready and the row-out outputs come from registers.
  bit op_ready_seen = 1'b0;
  bit ld_ready_seen = 1'b0;
  bit ro_valid_seen = 1'b0;
  logic [255:0] ro_data_seen;
  logic [7:0] ro_tag_seen;

  always @(negedge clk) begin
    edges++;
    if (ro_valid_seen && ro_ready) begin
      rows_out++;
      last_row_edge = edges;
      if (in_window) begin
        report_error($sformatf("row with tag %0d left in the idle window", ro_tag_seen));
      end
      check_row(ro_data_seen, ro_tag_seen);
    end
    if (in_window && (ro_valid !== 1'b0 || op_ready !== 1'b1 || ld_ready !== 1'b1)) begin
      report_error($sformatf("ro_valid %b, op_ready %b, ld_ready %b in the idle window", ro_valid, op_ready, ld_ready));
    end
    ro_valid_seen = ro_valid === 1'b1;
    ro_data_seen = ro_data;
    ro_tag_seen = ro_tag;
  end

  // SEQUENCE
  int next_command = 0;
  int next_load = 0;
  int start_edge;

  task automatic idle_ports();
    op_valid = 1'b0;
    ld_valid = 1'b0;
    ro_ready = 1'b1;
    scan_en = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("idle_edges=%d", idle_edges));
    void'($value$plusargs("drain_edges=%d", drain_edges));
    void'($value$plusargs("skip_drain=%d", skip_drain));
    void'($value$plusargs("dump=%s", dump_file));
    void'($urandom(7));
    build_workload();
    foreach (counts[word]) begin
      counts[word] = '0;
    end

    // RESET
    // Four edges with rst_n low, then wait for both ready outputs.
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (!(op_ready === 1'b1 && ld_ready === 1'b1)) begin
      @(negedge clk);
      if (edges > 40) begin
        $display("IDLE FAIL: ready outputs still low %0d edges after reset", edges);
        $fatal(1);
      end
    end
    start_edge = edges;

    // COMMANDS AND LOAD ROWS
    // Four load rows go first, so the head register fills and the rest wait
    // in the load staging SRAM. The fifth comes late while its LOAD holds the
    // queue head, and the commands behind it pass through the queue SRAM.
    op_ready_seen = op_ready;
    ld_ready_seen = ld_ready;
    while (next_command < commands.size() || next_load < loads.size()) begin
      if (op_valid && op_ready_seen) begin
        execute(commands[next_command]);
        next_command++;
      end
      if (ld_valid && ld_ready_seen) begin
        next_load++;
      end
      op_valid = 1'b0;
      ld_valid = 1'b0;
      if (next_command < commands.size() && next_load >= loads_early) begin
        op_valid = 1'b1;
        op_cmd = commands[next_command].cmd;
        op_col = commands[next_command].col;
        op_row = commands[next_command].row;
        op_col_pred = commands[next_command].col_pred;
        op_row_pred = commands[next_command].row_pred;
      end
      if (next_load < loads.size() && (next_load < loads_early || edges - start_edge >= late_load_edge)) begin
        ld_valid = 1'b1;
        ld_data = loads[next_load].data;
        ld_row = loads[next_load].index;
      end
      op_ready_seen = op_ready;
      ld_ready_seen = ld_ready;
      @(negedge clk);
      if (edges > edge_limit) begin
        $display("IDLE FAIL: workload not accepted within %0d edges", edge_limit);
        $fatal(1);
      end
    end
    idle_ports();

    // DRAIN
    // The last command is a STATUS, whose row leaves only after every command
    // ahead of it has issued, and a command writes ZA at most ten edges after
    // issue. drain_edges more edges after that row cover the tile pipelines.
    if (!skip_drain) begin
      while (expected.size() != 0 || edges - last_row_edge < drain_edges) begin
        @(negedge clk);
        if (edges > edge_limit) begin
          $display("IDLE FAIL: %0d rows still expected after %0d edges", expected.size(), edges);
          $fatal(1);
        end
      end
    end

    // WINDOW START
    if (expected.size() != 0 || load_taken != loads.size() || next_load != loads.size()) begin
      report_error($sformatf("%0d rows and %0d load rows still in flight at the window's start", expected.size(),
                             loads.size() - load_taken));
    end
    if (ro_valid !== 1'b0 || op_ready !== 1'b1 || ld_ready !== 1'b1) begin
      report_error($sformatf("ro_valid %b, op_ready %b, ld_ready %b at the window's start", ro_valid, op_ready,
                             ld_ready));
    end
    if (errors != 0) begin
      $display("IDLE FAIL: %0d errors before the idle window", errors);
      $fatal(1);
    end
    $display("IDLE WINDOW from %0.4f ns, %0d edges at %0.4f ns, %0d rows out, last at edge %0d", $realtime,
             idle_edges, period, rows_out, last_row_edge);

    // IDLE WINDOW
    // The dump opens a quarter period after a falling edge and closes
    // exactly idle_edges periods later, so it holds idle_edges rising and as
    // many falling edges of clk.
    #(period / 4.0);
    $dumpfile(dump_file);
    $dumpvars(0, idle_tb);
    window_mark = 1'b1;
    in_window = 1'b1;
    #(idle_edges * period);
    window_mark = 1'b0;
    in_window = 1'b0;
    #0;
    if (errors != 0) begin
      $display("IDLE FAIL: %0d errors in the idle window", errors);
      $fatal(1);
    end
    $display("IDLE PASS: %0d commands and %0d load rows, %0d rows out, then %0d idle edges", commands.size(),
             loads.size(), rows_out, idle_edges);
    $finish;
  end

endmodule

`undef MMA_BENCH_DUT
