`timescale 1ns/1ps

// DESIGN UNDER TEST
`ifdef MMA_L16
`define MMA_BENCH_DUT mma_top_l16
`define MMA_BENCH_CASES "tests/cases_l16/"
`else
`define MMA_BENCH_DUT mma_top
`define MMA_BENCH_CASES "tests/cases/"
`endif

module mma_tb;
  import mma_pkg::*;

  localparam string CASE_FOLDER = `MMA_BENCH_CASES;

  // BENCH MEMORIES
  localparam int CMD_MAX = 8192;
  localparam int LOAD_MAX = 2048;
  localparam int EXPECT_MAX = 4096;
  localparam int OPERAND_MAX = 4096;
  localparam int SEGMENT_MAX = 32;

  // COMMAND ENTRY FLAGS
  localparam int F_END = 0;
  localparam int F_SEGMENT = 1;
  localparam int F_IDLE = 2;
  localparam int F_CHAIN = 3;
  localparam int F_LATENCY = 4;
  localparam int F_MODE = 5;
  localparam int F_CONSEC = 6;
  localparam int F_WINDOW = 7;
  localparam int F_LANES = 8;
  localparam int F_PROMPT = 9;
  localparam int F_DELAY = 10;

  localparam logic [15:0] RELEASE_NOW = 16'hFFFF;
  localparam logic [15:0] RELEASE_NEVER = 16'hFFFE;

  // TRAFFIC POLICIES
  localparam int RO_HIGH = 0;
  localparam int RO_RANDOM = 1;
  localparam int RO_STALLS = 2;
  localparam int RO_MOSTLY = 3;
  localparam int RO_HOLD = 4;
  localparam int RO_TOGGLE = 5;
  localparam int RO_ONE_IN_6 = 6;
  localparam int RO_ONE_IN_16 = 7;
  localparam int GAP_NONE = 0;
  localparam int GAP_SHORT = 1;
  localparam int GAP_LONG = 2;

  localparam int ROW_LATENCY = 9;            // accept edge to row transfer, idle block
  localparam int ISSUE_TO_ROW = 8;           // issue edge to the first edge that samples the row
  localparam int OPEN_EDGE = 1 << 30;        // issue edge not bounded above
  localparam int HISTORY = 1024;             // edges of handshakes waiting for their verdict
  localparam int RESET_TO_READY = 4;         // ready rises after En+4
  localparam int RESET_MIN_EDGES = 1;        // minimum reset length, between the two tests of a run
  localparam int HOLD_EDGES = 48;            // RO_HOLD releases ro_ready after this long without a transfer
  localparam int AIM_EDGES = 200;
  localparam int IDLE_EDGES = 16;
  localparam int CUT_STALL_EDGES = 64;
  localparam int STALL_LIMIT = 4000;
  localparam int EDGE_LIMIT = 60000;
  localparam int DRAIN_EDGES = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int STREAM_ROWS = 400;          // load_stream rows, half before the pause
  localparam int STREAM_FILL = LOAD_DEPTH - 2; // edges from the first access to the first LOAD's offer
  localparam int STREAM_GAP_LOAD = 100;      // load_stream LOAD held back one edge by a NOP
  localparam int STREAM_SETTLE = 20;         // LOADs of a load_stream phase before its rates are judged
  localparam int STREAM_PAUSE = 160;         // load_stream LOAD pause, long enough to fill the staging
  localparam int STREAM_REFILL = 300;        // load_stream row held until its LOAD is accepted
  localparam int STREAM_REFILL_DELAY = 16;   // and this many edges more, so the staging drains
  localparam int LOAD_WAIT_LIMIT = 3;
  localparam int ARRIVAL_EDGE = ISSUE_TO_ROW - 1; // issue edge to the edge that puts the row in the store staging
  localparam int PACE_LAG = 2;               // a row held after edge e-2 may hold back an issue at edge e
  localparam int OPERAND_COUNT = 2048;       // operands.hex entries the store_stream MOPAs draw from
  localparam logic [31:0] EXPECTED_BLOCK_ID = 32'h4D4D_4131;

  // CLOCK
  real period_ns;
  logic clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.6896;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  logic rst_n;
  logic op_valid;
  logic op_ready;
  logic [VEC_BITS-1:0] op_col;
  logic [VEC_BITS-1:0] op_row;
  logic [PRED_BITS-1:0] op_col_pred;
  logic [PRED_BITS-1:0] op_row_pred;
  logic [CMD_BITS-1:0] op_cmd;
  logic ld_valid;
  logic ld_ready;
  logic [VEC_BITS-1:0] ld_data;
  logic [4:0] ld_row;
  logic ro_valid;
  logic ro_ready;
  logic [VEC_BITS-1:0] ro_data;
  logic [TAG_BITS-1:0] ro_tag;
  logic scan_en;
  logic [SCAN_BITS-1:0] scan_in;
  logic [SCAN_BITS-1:0] scan_out;

  `MMA_BENCH_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .ro_tag(ro_tag),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE DATA
  logic [63:0] cmd_mem [CMD_MAX];
  logic [311:0] load_mem [LOAD_MAX];
  logic [535:0] expect_mem [EXPECT_MAX];
  logic [575:0] operand_mem [OPERAND_MAX];

  string test_name;
  string then_name;                          // test run after a reset, empty for none
  int seed;
  string ld_rule;
  logic read_turns;                          // ld_ready by the release 1.4 rule

  int segments;
  int segment_start [SEGMENT_MAX];
  int segment_end [SEGMENT_MAX];             // index of the next SEGMENT or END entry
  int segment_commands [SEGMENT_MAX];
  int segment_reset_length [SEGMENT_MAX];    // reset that ends the segment, 0 for none
  int segment_load_start [SEGMENT_MAX];
  int segment_expect_start [SEGMENT_MAX];
  longint window_macs [2];
  logic has_windows;

  // RANDOM SOURCE
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      value[32*w +: 32] = random32();
    end
    return value;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // ENTRY FIELDS
  function automatic logic [15:0] cmd_arg(int position);
    return cmd_mem[position][63:48];
  endfunction

  function automatic logic [11:0] cmd_flags(int position);
    return cmd_mem[position][47:36];
  endfunction

  function automatic int cmd_operand(int position);
    return int'(cmd_mem[position][35:24]);
  endfunction

  function automatic logic [23:0] cmd_word(int position);
    return cmd_mem[position][23:0];
  endfunction

  function automatic logic has_flag(int position, int index);
    logic [11:0] flags = cmd_flags(position);
    return flags[index];
  endfunction

  function automatic logic [2:0] cmd_opcode(int position);
    logic [23:0] cmd = cmd_word(position);
    return cmd[OPCODE_MSB:OPCODE_LSB];
  endfunction

  function automatic logic is_marker(int position);
    return has_flag(position, F_END) | has_flag(position, F_SEGMENT) | has_flag(position, F_MODE);
  endfunction

  function automatic logic produces_row(logic [23:0] cmd);
    return cmd[OPCODE_MSB:OPCODE_LSB] == OP_STORE || cmd[OPCODE_MSB:OPCODE_LSB] == OP_STATUS;
  endfunction

  // BENCH STATE
  int edge_count;
  int errors;
  int test_first_error;                      // errors before the current test
  int segment;
  int cmd_ptr;
  int load_ptr;
  int expect_ptr;

  int ro_policy;
  int op_gap_policy;
  int load_gap_policy;
  int op_gap_left;
  int load_gap_left;
  int ro_run_left;
  logic ro_run_level;
  int ro_shift;                              // edge offset of the periodic ro_ready lows
  int ro_low_left;                           // edges of ro_ready still held low by the case
  logic ro_forced_low;
  int ro_low_span [CMD_MAX];                 // ro_ready low for this many edges after the command's transfer

  logic in_reset;
  logic power_up;
  int reset_e0;
  int reset_en;
  int cut_accepts;
  int cut_delay;
  logic cut_armed;

  logic op_presenting;
  int op_position;
  int prompt_edge;
  logic load_presenting;
  int load_eligible_edge;
  int first_access_edge;
  int resets_done;                           // resets whose readies have risen, power-up included
  int one_edge_resets;
  int first_op_transfers;                    // transfers at En+5
  int first_load_transfers;

  int accepted;                              // commands accepted since reset
  int rows_accepted;
  int rows_received;
  int rows_sent;                             // load rows transferred since reset
  int load_offer_edges;                      // edges with a load row offered since reset
  int row_accept_edge [EXPECT_MAX];
  int row_accept_index [EXPECT_MAX];
  logic [11:0] row_flags [EXPECT_MAX];
  int row_arg [EXPECT_MAX];
  logic [TAG_BITS-1:0] row_tag [EXPECT_MAX];

  // issue model of the commands accepted since reset
  int cmd_accept_edge [CMD_MAX];
  int cmd_phases [CMD_MAX];
  int cmd_load_number [CMD_MAX];             // n-th LOAD since reset, or -1
  int cmd_row_number [CMD_MAX];              // n-th STORE or STATUS since reset, or -1
  int cmd_loads_before [CMD_MAX];
  int cmd_issue_low [CMD_MAX];
  int cmd_issue_high [CMD_MAX];
  logic cmd_paced [CMD_MAX];                 // a held store row may delay the issue by one edge
  int settle_ptr;                            // first command whose pacing allowance is not yet settled
  int load_edge [LOAD_MAX];                  // transfer edge of each load row since reset
  int row_edge [EXPECT_MAX];                 // transfer edge of each row out since reset
  int loads_accepted;
  int resolved;                              // commands whose issue edge is bounded
  int row_shown;                             // rows out first shown since reset
  int late_loads;
  int late_load_edges;
  int history_edge [HISTORY];
  logic history_op_ready [HISTORY];
  logic history_ld_ready [HISTORY];
  int history_accepted [HISTORY];
  int history_rows_sent [HISTORY];
  logic history_ld_valid [HISTORY];          // ld_valid at the edge after
  int history_count;
  int history_judged;
  int history_next_accepted;                 // counts after the last edge
  int history_next_rows_sent;

  // ro_valid expected after this edge, judged at the next
  logic expect_valid;
  int expect_ro_valid;
  int judged_edges;
  int judged_op_edges;
  int judged_ld_edges;
  int judged_ro_edges;
  int timed_rows;

  // load staging as the interface note describes it, replayed at judged edges
  logic staging_known;
  logic staging_input;
  logic staging_head;
  int staging_stored;
  logic staging_reading;
  logic staging_turn;
  logic staging_ready;                       // ld_ready the replay gave after the edge before
  int staging_checked;                       // edges judged with the staging replayed
  int read_turns_seen;
  int loose_lows;                            // lows judged possible but not decided
  int previous_judged;
  logic previous_low_below_rule;
  int refused_run;
  int refused_run_max;

  // store staging as the ports show it
  int held_most [HISTORY];                   // rows held after an edge, with every issue at its earliest edge
  int held_least [HISTORY];                  // and at its latest
  int held_edge;                             // last edge recorded
  int store_wait_run;
  int store_wait_max;
  int store_wait_sure_run;
  int store_wait_sure_max;
  int held_edges;
  int held_ready_edges;
  int held_rows_out;
  int held_issues;
  int periodic_edges [4];                    // edges with a row held, by pattern and offset
  int periodic_rows [4];

  // row taken at E0 of a reset in mid-traffic
  int e0_expect_ptr;
  int e0_segment;
  int e0_outstanding;
  int e0_rows;
  logic cut_aim_row;
  int cut_wait;

  int timed_outstanding;                     // rows whose transfer edge is checked
  int last_accept_edge;
  int last_progress_edge;
  int last_row_edge;
  int window_edge [4];
  int lanes_seen;
  logic done;
  int done_edge;

  logic sampled_reset_before;
  logic ro_valid_before;
  logic ro_ready_before;
  logic [VEC_BITS-1:0] ro_data_before;
  logic [TAG_BITS-1:0] ro_tag_before;

  // RUN START
  initial begin
    logic then_given;
    real shown_period;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mix_compute";
    end
    then_given = $value$plusargs("then=%s", then_name);
    if (!then_given) begin
      then_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ld_rule=%s", ld_rule)) begin
      ld_rule = "1.4";
    end
    if (ld_rule != "1.3" && ld_rule != "1.4") begin
      $display("BENCH FAIL: +ld_rule=%s, expected 1.3 or 1.4", ld_rule);
      $finish;
    end
    read_turns = ld_rule == "1.4";
    if (!$value$plusargs("period_ns=%f", shown_period)) begin
      shown_period = 0.6896;
    end
    if (!case_exists(test_name)) begin
      $display("BENCH FAIL: +test=%s names no test", test_name);
      $finish;
    end
    if (then_given && (!case_exists(then_name) || then_name == test_name)) begin
      $display("BENCH FAIL: +then=%s names no test, or the same test as +test", then_name);
      $finish;
    end
    $display("bench: period %0.4f ns, ld_ready by release %s, %0d lanes, cases in %s", shown_period, ld_rule, LANES,
             CASE_FOLDER);

    for (int i = 0; i < OPERAND_MAX; i++) operand_mem[i] = '1;
    $readmemh({CASE_FOLDER, "operands.hex"}, operand_mem);
    if (operand_mem[0] == '1) begin
      $display("BENCH FAIL: operands.hex is missing");
      $finish;
    end

    edge_count = 0;
    errors = 0;
    sampled_reset_before = 1'b1;
    ro_valid_before = 1'b0;
    ro_ready_before = 1'b0;
    ro_data_before = '0;
    ro_tag_before = '0;
    held_edge = -1;
    load_case();
    clear_test_state();

    // power-up reset with every valid high
    rst_n = 1'b0;
    power_up = 1'b1;
    in_reset = 1'b1;
    reset_e0 = 1;
    op_valid = 1'b1;
    op_cmd = '0;
    op_col = '0;
    op_row = '0;
    op_col_pred = '0;
    op_row_pred = '0;
    ld_valid = 1'b1;
    ld_data = '0;
    ld_row = '0;
    ro_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reset_en = int'(cmd_arg(0));
    begin_segment(0);
  end

  // CASE FILES
  function automatic logic case_exists(string name);
    int file;
    if (name == "load_stream" || name == "store_stream") return 1'b1;
    if (name == "") return 1'b0;
    file = $fopen({CASE_FOLDER, name, ".cmd.hex"}, "r");
    if (file == 0) return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  // Every test draws from the seed afresh, so a test run second sees the data it sees alone.
  task automatic load_case();
    string folder;
    int found_end;
    int open_window;
    int owner;
    logic [11:0] flags;
    logic [23:0] command;

    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'h0000_0100_0000_01B3;
    for (int i = 0; i < 8; i++) begin
      void'(random32());
    end

    for (int i = 0; i < CMD_MAX; i++) cmd_mem[i] = '0;
    for (int i = 0; i < LOAD_MAX; i++) load_mem[i] = '0;
    for (int i = 0; i < EXPECT_MAX; i++) expect_mem[i] = '0;
    for (int i = 0; i < CMD_MAX; i++) ro_low_span[i] = 0;
    folder = CASE_FOLDER;
    if (test_name == "load_stream") begin
      build_load_stream();
    end else if (test_name == "store_stream") begin
      build_store_stream();
    end else begin
      $readmemh({folder, test_name, ".cmd.hex"}, cmd_mem);
      $readmemh({folder, test_name, ".load.hex"}, load_mem);
      $readmemh({folder, test_name, ".expect.hex"}, expect_mem);
    end

    // segments and throughput windows
    segments = 0;
    found_end = 0;
    has_windows = 1'b0;
    open_window = -1;
    window_macs[0] = 0;
    window_macs[1] = 0;
    for (int i = 0; i < CMD_MAX && found_end == 0; i++) begin
      flags = cmd_flags(i);
      if (flags[F_SEGMENT] || flags[F_END]) begin
        if (segments > 0) begin
          segment_end[segments-1] = i;
          segment_reset_length[segments-1] = flags[F_SEGMENT] ? int'(cmd_arg(i)) : 0;
        end
        if (flags[F_END]) begin
          found_end = 1;
        end else begin
          segment_start[segments] = i;
          segment_commands[segments] = 0;
          segments++;
        end
      end else if (!flags[F_MODE]) begin
        segment_commands[segments-1]++;
        if (flags[F_WINDOW]) begin
          open_window = cmd_arg(i) % 2 == 0 ? int'(cmd_arg(i)) / 2 : -1;
          has_windows = 1'b1;
        end else if (open_window >= 0 && cmd_opcode(i) == OP_MOPA) begin
          command = cmd_word(i);
          window_macs[open_window] += command[MOPA_SIZE_BIT] ? 64 : 256;
        end
      end
    end
    if (found_end == 0 || segments == 0 || !has_flag(0, F_SEGMENT)) begin
      $display("BENCH FAIL: %s.cmd.hex is missing or has no segment and end entries", test_name);
      $finish;
    end

    found_end = 0;
    for (int s = 0; s < SEGMENT_MAX; s++) segment_load_start[s] = -1;
    for (int i = 0; i < LOAD_MAX && found_end == 0; i++) begin
      if (load_mem[i][272]) begin
        found_end = 1;
        for (int s = 0; s < segments; s++) if (segment_load_start[s] < 0) segment_load_start[s] = i;
      end else begin
        owner = int'(load_mem[i][271:264]);
        for (int s = 0; s <= owner; s++) if (segment_load_start[s] < 0) segment_load_start[s] = i;
      end
    end
    if (found_end == 0) begin
      $display("BENCH FAIL: %s.load.hex is missing or has no end entry", test_name);
      $finish;
    end

    found_end = 0;
    for (int s = 0; s < SEGMENT_MAX; s++) segment_expect_start[s] = -1;
    for (int i = 0; i < EXPECT_MAX && found_end == 0; i++) begin
      if (expect_mem[i][528]) begin
        found_end = 1;
        for (int s = 0; s < segments; s++) if (segment_expect_start[s] < 0) segment_expect_start[s] = i;
      end else begin
        owner = int'(expect_mem[i][527:520]);
        for (int s = 0; s <= owner; s++) if (segment_expect_start[s] < 0) segment_expect_start[s] = i;
      end
    end
    if (found_end == 0) begin
      $display("BENCH FAIL: %s.expect.hex is missing or has no end entry", test_name);
      $finish;
    end
    $display("bench: test %s seed %0d, %0d segments", test_name, seed, segments);
  endtask

  // STATE OF ONE TEST
  task automatic clear_test_state();
    test_first_error = errors;
    timed_outstanding = 0;
    ro_policy = RO_HIGH;
    op_gap_policy = GAP_NONE;
    load_gap_policy = GAP_NONE;
    ro_run_left = 0;
    ro_run_level = 1'b1;
    ro_low_left = 0;
    store_wait_run = 0;
    store_wait_max = 0;
    store_wait_sure_run = 0;
    store_wait_sure_max = 0;
    held_edges = 0;
    held_ready_edges = 0;
    held_rows_out = 0;
    held_issues = 0;
    ro_shift = 0;
    ro_forced_low = 1'b0;
    for (int i = 0; i < 4; i++) begin
      periodic_edges[i] = 0;
      periodic_rows[i] = 0;
    end
    last_accept_edge = edge_count;
    last_progress_edge = edge_count;
    last_row_edge = edge_count - 10;
    lanes_seen = -1;
    done = 1'b0;
    done_edge = 0;
    first_access_edge = -1;
    resets_done = 0;
    one_edge_resets = 0;
    first_op_transfers = 0;
    first_load_transfers = 0;
    judged_edges = 0;
    late_loads = 0;
    late_load_edges = 0;
    judged_op_edges = 0;
    judged_ld_edges = 0;
    judged_ro_edges = 0;
    timed_rows = 0;
    staging_checked = 0;
    read_turns_seen = 0;
    loose_lows = 0;
    refused_run_max = 0;
    e0_rows = 0;
    for (int i = 0; i < 4; i++) window_edge[i] = -1;
  endtask

  // LOAD STREAM CASE
  // Rows stream from the first access on, one an edge, behind a STATUS accepted at that access. The
  // first LOAD is offered STREAM_FILL edges after it, so the queue is empty when it is accepted at
  // the edge that takes the 64th row, and it issues at the next edge with that row still in the
  // input register. With the staging full and LOADs running, a NOP holds LOAD STREAM_GAP_LOAD back
  // by one edge. After half the rows the LOADs pause until the staging is full. Row STREAM_REFILL
  // and those after it wait until the staging has drained, and then stream one an edge while their
  // LOADs wait for rows in the SRAM, which release 1.3 holds back until 64 rows are staged. A STORE of the loaded
  // row follows every LOAD: its row checks the data and pins the LOAD's issue edge. The expected rows
  // follow the reference model, in which LOAD writes its row and STORE reads it back.
  function automatic logic [63:0] case_entry(logic [15:0] arg, logic [11:0] flags, logic [23:0] command);
    return {arg, flags, 12'd0, command};
  endfunction

  function automatic logic [535:0] expect_entry(logic [7:0] tag, logic [255:0] data);
    return {7'd0, 1'b0, 8'd0, tag, data, {256{1'b1}}};
  endfunction

  task automatic build_load_stream();
    int position = 0;
    int refill_position = 0;
    int row_out = 0;
    logic [7:0] tag = 8'd0;
    logic [255:0] data;
    logic [4:0] index;
    logic [11:0] flags;
    logic [255:0] status_vector;

    cmd_mem[position++] = case_entry(16'd1, 12'(1 << F_SEGMENT), 24'd0);
    cmd_mem[position++] = case_entry({4'd0, 4'(GAP_NONE), 4'(GAP_NONE), 4'(RO_HIGH)}, 12'(1 << F_MODE), 24'd0);

    // counters start at zero
    tag++;
    cmd_mem[position++] = case_entry(16'd0, 12'd0, {OP_STATUS, 5'd0, tag, 8'd0});
    status_vector = '0;
    status_vector[32*5 +: 32] = 32'd2;
    status_vector[32*6 +: 32] = 32'(LANES);
    status_vector[32*7 +: 32] = EXPECTED_BLOCK_ID;
    expect_mem[row_out++] = expect_entry(tag, status_vector);

    for (int n = 0; n < STREAM_ROWS; n++) begin
      data = random256();
      index = 5'(random32());
      flags = '0;
      if (n == 0 || n == STREAM_ROWS / 2) flags[F_DELAY] = 1'b1;
      if (n == STREAM_GAP_LOAD) begin
        cmd_mem[position++] = case_entry(16'd0, 12'd0, {OP_NOP, 21'(random32())});
      end
      if (n == STREAM_REFILL) refill_position = position;
      if (n < STREAM_REFILL) begin
        load_mem[n] = {RELEASE_NOW, 16'd0, 8'd0, 8'd0, 3'd0, index, data};
      end else begin
        load_mem[n] = {16'(refill_position), n == STREAM_REFILL ? 16'(STREAM_REFILL_DELAY) : 16'd0, 8'd0, 8'd0, 3'd0,
                       index, data};
      end
      cmd_mem[position++] = case_entry(n == 0 ? 16'(STREAM_FILL) : 16'(STREAM_PAUSE), flags,
                                       {OP_LOAD, 21'(random32())});
      tag++;
      cmd_mem[position++] = case_entry(16'd0, 12'd0, {OP_STORE, 5'(random32()), tag, 3'(random32()), index});
      expect_mem[row_out++] = expect_entry(tag, data);
    end

    tag++;
    cmd_mem[position++] = case_entry(16'd0, 12'd0, {OP_STATUS, 5'd0, tag, 8'd0});
    status_vector[32*2 +: 32] = 32'(STREAM_ROWS);
    status_vector[32*3 +: 32] = 32'(STREAM_ROWS);
    status_vector[32*4 +: 32] = 32'd1;
    expect_mem[row_out++] = expect_entry(tag, status_vector);

    cmd_mem[position] = case_entry(16'd0, 12'(1 << F_END), 24'd0);
    load_mem[STREAM_ROWS] = 312'(1) << 272;
    expect_mem[row_out] = 536'(1) << 528;
  endtask

  // STORE STREAM CASE
  // Sixteen LOADs fill rows 2 and 3 of every four, which no MOPA or ZERO of the case writes, and
  // every STORE reads one of them back. The first stream holds one row early in 100 STOREs one an
  // edge, long enough for release 2.0 to fill all 64 slots behind it. Then come single-edge drops,
  // two of them adjacent, lows of 20 and 100 edges, ro_ready toggling at every edge, row commands
  // spaced by MOPAs, ZEROs, NOPs and STATUSes, STOREs alternating with two-phase MOPAs (rows three
  // edges apart), and last 40 STOREs one an edge into an empty staging, which must leave one an
  // edge. After the toggling, ro_ready is low for 20 edges and then one edge in every 6, and again
  // with one in every 16, each pattern once on even and once on odd edges.
  int build_position;
  int build_rows;
  logic [7:0] build_tag;
  int build_counts [5];                      // MOPA, ZERO, LOAD, STORE and STATUS commands so far
  logic [255:0] build_za [32];               // ZA rows as the LOADs leave them

  task automatic add_command(logic [23:0] command, logic [11:0] flags, int operand, int low_span);
    cmd_mem[build_position] = {16'd0, flags, 12'(operand), command};
    ro_low_span[build_position] = low_span;
    build_position++;
  endtask

  task automatic add_mode(int policy, int shift = 0);
    cmd_mem[build_position++] = case_entry({4'(shift), 4'(GAP_NONE), 4'(GAP_NONE), 4'(policy)}, 12'(1 << F_MODE), 24'd0);
  endtask

  task automatic add_store(int low_span, logic [11:0] flags);
    logic [4:0] index = {3'(random32()), 1'b1, 1'(random32())};
    build_tag++;
    add_command({OP_STORE, 5'(random32()), build_tag, 3'(random32()), index}, flags, 0, low_span);
    expect_mem[build_rows++] = expect_entry(build_tag, build_za[index]);
    build_counts[3]++;
  endtask

  task automatic add_status(int low_span);
    logic [255:0] status_vector = '0;
    for (int w = 0; w < 5; w++) status_vector[32*w +: 32] = 32'(build_counts[w]);
    status_vector[32*5 +: 32] = 32'd2;
    status_vector[32*6 +: 32] = 32'(LANES);
    status_vector[32*7 +: 32] = EXPECTED_BLOCK_ID;
    build_tag++;
    add_command({OP_STATUS, 5'(random32()), build_tag, 8'(random32())}, '0, 0, low_span);
    expect_mem[build_rows++] = expect_entry(build_tag, status_vector);
    build_counts[4]++;
  endtask

  // INT8 MOPA into ZA0.S, INT16 MOPA into ZA1.D, ZERO of ZA0.D and ZA1.D, or NOP
  task automatic add_filler(int kind);
    logic [23:0] command = {OP_NOP, 21'(random32())};
    case (kind)
      0: begin
        command = {OP_MOPA, 21'(random32())};
        command[MOPA_SIZE_BIT] = 1'b0;
        command[1:0] = 2'd0;
        build_counts[0]++;
      end
      1: begin
        command = {OP_MOPA, 21'(random32())};
        command[MOPA_SIZE_BIT] = 1'b1;
        command[2:0] = 3'd1;
        build_counts[0]++;
      end
      2: begin
        command = {OP_ZERO, 13'(random32()), 6'd0, 2'(1 + random_below(3))};
        build_counts[1]++;
      end
      default: ;
    endcase
    add_command(command, '0, random_below(OPERAND_COUNT), 0);
  endtask

  task automatic build_store_stream();
    logic [4:0] index;
    logic [255:0] data;

    build_position = 0;
    build_rows = 0;
    build_tag = 8'd0;
    for (int i = 0; i < 5; i++) build_counts[i] = 0;
    for (int i = 0; i < 32; i++) build_za[i] = '0;

    cmd_mem[build_position++] = case_entry(16'd1, 12'(1 << F_SEGMENT), 24'd0);
    add_mode(RO_HIGH);

    // stored rows
    for (int n = 0; n < 16; n++) begin
      index = {3'(n / 2), 1'b1, 1'(n)};
      data = random256();
      build_za[index] = data;
      load_mem[n] = {RELEASE_NOW, 16'd0, 8'd0, 8'd0, 3'd0, index, data};
      add_command({OP_LOAD, 21'(random32())}, '0, 0, 0);
      build_counts[2]++;
    end
    load_mem[16] = 312'(1) << 272;
    add_status(0);

    // one held row
    for (int n = 0; n < 100; n++) add_store(n == 12 ? 1 : 0, '0);

    // single-edge drops
    for (int n = 0; n < 60; n++) add_store(n == 5 || n == 20 || n == 21 || n == 40 ? 1 : 0, '0);

    // long lows
    for (int n = 0; n < 40; n++) add_store(n == 5 ? 20 : 0, '0);
    for (int n = 0; n < 60; n++) add_store(n == 5 ? 100 : 0, '0);

    // ro_ready toggling
    add_mode(RO_TOGGLE);
    for (int n = 0; n < 80; n++) add_store(0, '0);

    // periodic ro_ready lows at both offsets against the pacing toggle
    for (int pattern = 0; pattern < 4; pattern++) begin
      add_mode(pattern < 2 ? RO_ONE_IN_6 : RO_ONE_IN_16, pattern % 2);
      for (int n = 0; n < 120; n++) add_store(n == 0 ? 20 : 0, '0);
    end
    add_mode(RO_HIGH);

    // row commands spaced by other commands
    for (int n = 0; n < 240; n++) begin
      int low_span = n == 120 ? 30 : n % 12 == 0 ? 1 : 0;
      if (random_below(8) == 0) add_status(low_span);
      else add_store(low_span, '0);
      for (int k = random_below(3); k > 0; k--) add_filler(random_below(4));
    end

    // rows three edges apart
    // The two-phase MOPA is INT16 at 32 lanes and INT8 at 16.
    for (int n = 0; n < 40; n++) begin
      add_store(n == 2 ? 1 : 0, '0);
      add_filler(PHASES_INT16 == 2 ? 1 : 0);
    end

    // empty staging, one row an edge
    add_store(0, 12'(1 << F_IDLE));
    for (int n = 1; n < 40; n++) add_store(0, 12'(1 << F_CONSEC));
    add_status(0);

    cmd_mem[build_position] = case_entry(16'd0, 12'(1 << F_END), 24'd0);
    expect_mem[build_rows] = 536'(1) << 528;
  endtask

  // REPORTING
  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL edge %0d: %s", edge_count, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, test %s stopped", errors, test_name);
      $finish;
    end
  endtask

  // SEGMENT START
  task automatic begin_segment(int next);
    segment = next;
    cmd_ptr = segment_start[next] + 1;
    load_ptr = segment_load_start[next];
    expect_ptr = segment_expect_start[next];
    accepted = 0;
    rows_accepted = 0;
    rows_received = 0;
    rows_sent = 0;
    load_offer_edges = 0;
    loads_accepted = 0;
    resolved = 0;
    history_count = 0;
    history_judged = 0;
    history_next_accepted = 0;
    history_next_rows_sent = 0;
    row_shown = 0;
    staging_known = 1'b0;
    previous_judged = -1;
    previous_low_below_rule = 1'b0;
    refused_run = 0;
    expect_valid = 1'b0;
    timed_outstanding = 0;
    op_presenting = 1'b0;
    load_presenting = 1'b0;
    load_eligible_edge = -1;
    prompt_edge = -1;
    op_gap_left = 0;
    load_gap_left = 0;
    settle_ptr = 0;
    cut_armed = 1'b0;
    cut_delay = -1;
    cut_aim_row = 1'b0;
    cut_wait = 0;
    if (segment_reset_length[next] > 0) begin
      int count = segment_commands[next];
      cut_accepts = count / 3 + random_below(count - count / 3 + 1);
    end else begin
      cut_accepts = -1;
    end
  endtask

  // RESET SEQUENCE
  task automatic start_reset(int length);
    reset_e0 = edge_count + 1;
    reset_en = edge_count + length;
    in_reset = 1'b1;
    rst_n <= 1'b0;
  endtask

  // INPUT DRIVERS
  task automatic drive_op_junk(logic valid);
    op_valid <= valid;
    op_cmd <= CMD_BITS'(random32());
    op_col <= random256();
    op_row <= random256();
    op_col_pred <= random32();
    op_row_pred <= random32();
  endtask

  task automatic drive_op(int position);
    logic [23:0] cmd = cmd_word(position);
    op_valid <= 1'b1;
    op_cmd <= cmd;
    if (cmd[OPCODE_MSB:OPCODE_LSB] == OP_MOPA) begin
      logic [575:0] operand = operand_mem[cmd_operand(position)];
      op_row_pred <= operand[575:544];
      op_col_pred <= operand[543:512];
      op_row <= operand[511:256];
      op_col <= operand[255:0];
    end else begin
      op_col <= random256();
      op_row <= random256();
      op_col_pred <= random32();
      op_row_pred <= random32();
    end
  endtask

  task automatic drive_load_junk(logic valid);
    ld_valid <= valid;
    ld_data <= random256();
    ld_row <= 5'(random32());
  endtask

  function automatic int draw_gap(int policy);
    case (policy)
      GAP_NONE: return 0;
      GAP_SHORT: return random_below(4) == 0 ? 1 + random_below(3) : 0;
      default: return random_below(8) == 0 ? 1 + random_below(40) : random_below(2);
    endcase
  endfunction

  function automatic logic draw_ro_ready();
    ro_forced_low = ro_low_left > 0;
    if (ro_low_left > 0) begin
      ro_low_left--;
      return 1'b0;
    end
    case (ro_policy)
      RO_HIGH: return 1'b1;
      RO_TOGGLE: return !ro_ready;
      RO_ONE_IN_6: return (edge_count + ro_shift) % 6 != 0;
      RO_ONE_IN_16: return (edge_count + ro_shift) % 16 != 0;
      RO_RANDOM: return 1'(random32());
      RO_MOSTLY: return random_below(10) != 0;
      RO_HOLD: begin
        if (edge_count - last_progress_edge < HOLD_EDGES) return 1'b0;
        ro_policy = RO_HIGH;
        return 1'b1;
      end
      default: begin
        if (ro_run_left == 0) begin
          ro_run_level = random_below(10) >= 3;
          ro_run_left = ro_run_level ? 5 + random_below(60) : 20 + random_below(130);
        end
        ro_run_left--;
        return ro_run_level;
      end
    endcase
  endfunction

  function automatic logic block_idle();
    return rows_received == rows_accepted && !ro_valid && !op_presenting &&
           edge_count - last_accept_edge >= IDLE_EDGES;
  endfunction

  // ISSUE MODEL
  // A command issues one edge after its acceptance and one edge after the last phase of the command
  // ahead. A LOAD issues no earlier than the edge after its row arrives, and how much later the load
  // staging lets it go is not part of the contract, so its issue edge is open above. A STORE or STATUS
  // whose slot was still held when it was accepted issues no earlier than the edge after the row 64
  // places ahead leaves on row out, and is open above too. A STORE or STATUS paced by the store
  // staging issues one edge later. Every other issue edge follows exactly from the one ahead. A row
  // first shown pins its own issue edge and, through the rules, those around it.
  //
  // The pacing flag is registered, so a STORE or STATUS that the rules above put at edge e may issue
  // at e+1 only when a row may have been held after edge e-2, in the cycle before the one that e ends.
  // The toggle is not seen at the ports, so the extra edge is allowed there, not required, and release
  // 2.0, which has no pacing, passes the same checks.
  function automatic logic staging_may_hold(int first, int last);
    if (last > held_edge || held_edge - first >= HISTORY) return 1'b1;
    for (int at = first; at <= last; at++) begin
      if (at >= 0 && held_most[at % HISTORY] > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int wait_floor(int position);
    int floor = 0;
    if (cmd_load_number[position] >= 0) begin
      floor = load_edge[cmd_load_number[position]] + 1;
    end
    if (cmd_row_number[position] >= STORE_DEPTH) begin
      floor = row_edge[cmd_row_number[position] - STORE_DEPTH] + 1;
    end
    return floor;
  endfunction

  function automatic logic wait_open(int position);
    if (cmd_load_number[position] >= 0) return 1'b1;
    if (cmd_row_number[position] >= STORE_DEPTH) begin
      return row_edge[cmd_row_number[position] - STORE_DEPTH] >= cmd_accept_edge[position];
    end
    return 1'b0;
  endfunction

  task automatic bound_issue(int position);
    int floor = wait_floor(position);
    int low = cmd_accept_edge[position] + 1;
    int high = low;
    if (position > 0) begin
      if (cmd_issue_low[position-1] + cmd_phases[position-1] > low) begin
        low = cmd_issue_low[position-1] + cmd_phases[position-1];
      end
      if (cmd_issue_high[position-1] + cmd_phases[position-1] > high) begin
        high = cmd_issue_high[position-1] >= OPEN_EDGE ? OPEN_EDGE : cmd_issue_high[position-1] + cmd_phases[position-1];
      end
    end
    if (floor > low) low = floor;
    if (floor > high) high = floor;
    if (wait_open(position)) high = OPEN_EDGE;
    cmd_paced[position] = 1'b0;
    if (cmd_row_number[position] >= 0 && high < OPEN_EDGE && staging_may_hold(low - PACE_LAG, high - PACE_LAG)) begin
      cmd_paced[position] = 1'b1;
      high++;
    end
    // bounds narrowed earlier stay narrowed
    if (position < resolved) begin
      if (cmd_issue_low[position] > low) low = cmd_issue_low[position];
      if (cmd_issue_high[position] < high) high = cmd_issue_high[position];
    end
    cmd_issue_low[position] = low;
    cmd_issue_high[position] = high;
  endtask

  // Once the edges that could pace it are recorded, a STORE or STATUS that no held row can have paced
  // loses its extra edge, and the commands behind it follow.
  task automatic settle_pacing();
    while (settle_ptr < resolved) begin
      if (cmd_issue_high[settle_ptr] >= OPEN_EDGE || cmd_issue_high[settle_ptr] - 1 - PACE_LAG > held_edge) break;
      if (cmd_paced[settle_ptr]) begin
        bound_issue(settle_ptr);
        if (!cmd_paced[settle_ptr]) begin
          for (int k = settle_ptr + 1; k < resolved; k++) bound_issue(k);
        end
      end
      settle_ptr++;
    end
  endtask

  task automatic resolve_issues();
    while (resolved < accepted) begin
      if (cmd_load_number[resolved] >= rows_sent) break;
      if (cmd_row_number[resolved] >= STORE_DEPTH && cmd_row_number[resolved] - STORE_DEPTH >= rows_received) break;
      bound_issue(resolved);
      resolved++;
    end
  endtask

  function automatic int loads_among(int count);
    return count < accepted ? cmd_loads_before[count] : loads_accepted;
  endfunction

  // commands among the first count that surely, or possibly, issued by an edge
  function automatic int issued_by(int at, int count, logic surely);
    int low = 0;
    int high = count < resolved ? count : resolved;
    int middle;
    while (low < high) begin
      middle = (low + high) / 2;
      if ((surely ? cmd_issue_high[middle] : cmd_issue_low[middle]) <= at) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  // a STORE or STATUS at an edge that the pacing may have put there instead of the edge before
  function automatic logic maybe_paced(int position);
    int unpaced = cmd_issue_low[position] - 1;
    return cmd_row_number[position] >= 0 && staging_may_hold(unpaced - PACE_LAG, unpaced - PACE_LAG);
  endfunction

  // a row first shown at an edge gives its STORE or STATUS issue edge, unless a row ahead held it back
  task automatic row_first_shown(int row, int shown);
    int position = row_accept_index[row];
    int issue = shown - ISSUE_TO_ROW;
    logic exact;
    if (position >= resolved) return;
    if (row > 0 && row_edge[row-1] >= cmd_issue_low[position] + ISSUE_TO_ROW) begin
      if (issue < cmd_issue_high[position]) cmd_issue_high[position] = issue;
    end else begin
      if (issue < cmd_issue_low[position] || issue > cmd_issue_high[position]) begin
        fail($sformatf("row %0d (tag %02x) first shown after edge %0d, so issued at edge %0d, not between edges %0d and %0d",
                       row, row_tag[row], shown - 1, issue, cmd_issue_low[position],
                       cmd_issue_high[position] >= OPEN_EDGE ? -1 : cmd_issue_high[position]));
        return;
      end
      cmd_issue_low[position] = issue;
      cmd_issue_high[position] = issue;
      timed_rows++;
    end

    // back through the commands ahead: an issue later than its acceptance allows and free of waits
    // was set by the command ahead
    for (int k = position; k > 0; k--) begin
      exact = cmd_issue_low[k] == cmd_issue_high[k] && cmd_issue_low[k] > cmd_accept_edge[k] + 1 &&
              !wait_open(k) && !maybe_paced(k) && cmd_issue_low[k] > wait_floor(k);
      if (exact && cmd_issue_low[k-1] != cmd_issue_low[k] - cmd_phases[k-1]) begin
        cmd_issue_low[k-1] = cmd_issue_low[k] - cmd_phases[k-1];
        cmd_issue_high[k-1] = cmd_issue_low[k-1];
        count_late_load(k-1);
      end else if (cmd_issue_high[k] - cmd_phases[k-1] < cmd_issue_high[k-1]) begin
        cmd_issue_high[k-1] = cmd_issue_high[k] - cmd_phases[k-1];
      end else begin
        break;
      end
    end
    count_late_load(position);
    for (int k = position + 1; k < resolved; k++) begin
      bound_issue(k);
    end
  endtask

  // LOADs pinned later than a row already staged would allow
  task automatic count_late_load(int position);
    int edge_due;
    if (cmd_load_number[position] < 0 || cmd_issue_low[position] != cmd_issue_high[position]) return;
    if (position > 0 && cmd_issue_low[position-1] != cmd_issue_high[position-1]) return;
    edge_due = cmd_accept_edge[position] + 1;
    if (position > 0 && cmd_issue_low[position-1] + cmd_phases[position-1] > edge_due) begin
      edge_due = cmd_issue_low[position-1] + cmd_phases[position-1];
    end
    if (wait_floor(position) > edge_due) edge_due = wait_floor(position);
    if (cmd_issue_low[position] > edge_due) begin
      late_loads++;
      late_load_edges += cmd_issue_low[position] - edge_due;
    end
  endtask

  // ro_valid after this edge: 0 low, 1 high, 2 either
  task automatic predict_row_valid();
    int position;
    expect_ro_valid = 0;
    if (rows_received < rows_accepted && row_accept_index[rows_received] < resolved) begin
      position = row_accept_index[rows_received];
      if (edge_count + 1 >= cmd_issue_low[position] + ISSUE_TO_ROW) begin
        expect_ro_valid = 2;
        // a row ahead still waiting when this one is due delays it by an amount the contract leaves open
        if (cmd_issue_high[position] < OPEN_EDGE && edge_count + 1 >= cmd_issue_high[position] + ISSUE_TO_ROW &&
            (rows_received == 0 || row_edge[rows_received-1] < cmd_issue_low[position] + ISSUE_TO_ROW)) begin
          expect_ro_valid = 1;
        end
      end
    end
    expect_valid = 1'b1;
  endtask

  // op_ready and ld_ready after an edge are judged once the issue bounds decide them
  task automatic record_handshakes();
    int slot;
    if (history_count - history_judged >= HISTORY) judge_handshakes(1'b0);
    slot = history_count % HISTORY;
    history_edge[slot] = edge_count - 1;
    history_op_ready[slot] = op_ready;
    history_ld_ready[slot] = ld_ready;
    history_accepted[slot] = history_next_accepted;
    history_rows_sent[slot] = history_next_rows_sent;
    history_ld_valid[slot] = ld_valid;
    history_count++;
  endtask

  task automatic judge_handshakes(logic force_all);
    int slot;
    int at;
    int surely;
    int maybe;
    int load_surely;
    int load_maybe;
    while (history_judged < history_count) begin
      slot = history_judged % HISTORY;
      at = history_edge[slot];
      surely = issued_by(at, history_accepted[slot], 1'b1);
      maybe = issued_by(at, history_accepted[slot], 1'b0);
      if (surely != maybe && !force_all && history_count - history_judged < HISTORY) break;
      load_surely = history_rows_sent[slot] - loads_among(surely);
      load_maybe = history_rows_sent[slot] - loads_among(maybe);
      if (history_accepted[slot] - surely < QUEUE_DEPTH) begin
        judged_op_edges++;
        if (history_op_ready[slot] !== 1'b1) begin
          fail($sformatf("op_ready low after edge %0d with %0d of %0d commands in the queue (%0d to %0d issued)",
                         at, history_accepted[slot] - surely, QUEUE_DEPTH, surely, maybe));
        end
      end else if (history_accepted[slot] - maybe >= QUEUE_DEPTH) begin
        judged_op_edges++;
        if (history_op_ready[slot] !== 1'b0) begin
          fail($sformatf("op_ready high after edge %0d with the queue full (%0d commands, %0d to %0d issued)",
                         at, history_accepted[slot] - maybe, surely, maybe));
        end
      end
      if (read_turns) begin
        judge_ld_ready(slot, at, load_surely, load_maybe);
      end else if (load_surely < LOAD_DEPTH) begin
        judged_ld_edges++;
        if (history_ld_ready[slot] !== 1'b1) begin
          fail($sformatf("ld_ready low after edge %0d with %0d of %0d load rows staged",
                         at, load_surely, LOAD_DEPTH));
        end
      end else if (load_maybe >= LOAD_DEPTH) begin
        judged_ld_edges++;
        if (history_ld_ready[slot] !== 1'b0) begin
          fail($sformatf("ld_ready high after edge %0d with %0d load rows staged", at, load_maybe));
        end
      end
      history_judged++;
    end
  endtask

  // LOAD STAGING AND THE READ TURNS
  function automatic int loads_issued(int at, int count, logic surely);
    return loads_among(issued_by(at, count, surely));
  endfunction

  // A read turn needs a LOAD that took the head row, at that edge or up to three edges before, while
  // a newer row was already past the input register.
  function automatic logic read_turn_possible(int at, int count);
    int first = issued_by(at - 4, count, 1'b1);
    int last = issued_by(at, count, 1'b0);
    int number;
    for (int position = first; position < last; position++) begin
      number = cmd_load_number[position];
      if (number >= 0 && number + 1 < rows_sent && load_edge[number + 1] <= at - 2) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Where the LOADs issued by this edge and the one before are decided, the staging is stepped through
  // the edge and ld_ready is judged exactly. Elsewhere a low below the 64-row rule is only checked to
  // be a single edge at which a read turn is possible. The replay starts again once the staging holds
  // nothing behind the input register.
  task automatic judge_ld_ready(int slot, int at, int load_surely, int load_maybe);
    int count = history_accepted[slot];
    int sent = history_rows_sent[slot];
    logic ready = history_ld_ready[slot];
    logic taken = sent > 0 && load_edge[sent-1] == at;
    logic decided = loads_issued(at, count, 1'b1) == loads_issued(at, count, 1'b0);
    logic turn = 1'b0;
    logic low_below_rule = ready === 1'b0 && load_surely < LOAD_DEPTH;
    logic refused = history_ld_valid[slot] && ready !== 1'b1;
    logic expected;
    int stored_before = staging_stored;
    string verdict;
    logic pop;
    logic head_free;
    logic read_start;
    logic to_head;

    if (staging_known && decided && previous_judged == at - 1 &&
        loads_issued(at - 1, count, 1'b1) == loads_issued(at - 1, count, 1'b0)) begin
      pop = loads_issued(at, count, 1'b1) != loads_issued(at - 1, count, 1'b1);
      if (pop && !staging_head) begin
        fail($sformatf("a LOAD issued at edge %0d before its row reached the head register", at));
        staging_known = 1'b0;
      end else begin
        head_free = !staging_head || pop;
        turn = head_free && staging_stored > 0 && !staging_reading && !staging_turn &&
               (staging_ready || !staging_input);
        read_start = !staging_input && head_free && staging_stored > 0 && !staging_reading;
        to_head = staging_input && head_free && staging_stored == 0 && !staging_reading;
        staging_stored += int'(staging_input && !to_head) - int'(read_start);
        staging_head = (staging_head && !pop) || staging_reading || to_head;
        staging_reading = read_start;
        staging_input = taken;
        staging_turn = turn;
        if (int'(staging_input) + int'(staging_head) + staging_stored + int'(staging_reading) != load_surely) begin
          fail($sformatf("bench error: the staging replay holds %0d load rows after edge %0d, the ports give %0d",
                         int'(staging_input) + int'(staging_head) + staging_stored + int'(staging_reading),
                         at, load_surely));
          staging_known = 1'b0;
        end
      end
    end else if (decided && load_surely == int'(taken)) begin
      staging_known = 1'b1;
      staging_input = taken;
      staging_head = 1'b0;
      staging_stored = 0;
      staging_reading = 1'b0;
      staging_turn = 1'b0;
      staging_ready = 1'b1;
    end else begin
      staging_known = 1'b0;
    end

    if (staging_known) begin
      judged_ld_edges++;
      staging_checked++;
      if (turn) read_turns_seen++;
      expected = load_surely < LOAD_DEPTH && !turn;
      staging_ready = expected;
      verdict = turn ? "a read turn" : "no read turn";
      if (ready !== expected) begin
        fail($sformatf("ld_ready %b after edge %0d, expected %b: %0d of %0d load rows staged, %0d in the SRAM before it, %s",
                       ready, at, expected, load_surely, LOAD_DEPTH, stored_before, verdict));
      end
    end else if (load_maybe >= LOAD_DEPTH) begin
      judged_ld_edges++;
      if (ready !== 1'b0) begin
        fail($sformatf("ld_ready high after edge %0d with %0d load rows staged", at, load_maybe));
      end
    end else if (load_surely < LOAD_DEPTH) begin
      if (!read_turn_possible(at, count)) begin
        judged_ld_edges++;
        if (ready !== 1'b1) begin
          fail($sformatf("ld_ready low after edge %0d with %0d of %0d load rows staged and no read turn possible",
                         at, load_surely, LOAD_DEPTH));
        end
      end else if (low_below_rule) begin
        loose_lows++;
        if (previous_low_below_rule && previous_judged == at - 1) begin
          fail($sformatf("ld_ready low after edges %0d and %0d with fewer than %0d load rows staged",
                         at - 1, at, LOAD_DEPTH));
        end
      end
    end

    // rows offered and refused while surely fewer than 64 are held
    if (previous_judged != at - 1) refused_run = 0;
    refused_run = refused && load_surely < LOAD_DEPTH ? refused_run + 1 : 0;
    if (refused_run > refused_run_max) refused_run_max = refused_run;

    previous_low_below_rule = low_below_rule;
    previous_judged = at;
  endtask

  // STORE STAGING AT THE PORTS
  // A row is written into the store staging at the seventh edge after its issue edge, to the row-out
  // registers or the SRAM. A row is held after an edge when it has reached the staging, has not been
  // transferred, and is not the row in the row-out registers, which is when the SRAM holds it or it is
  // landing from a read. Issue edges are known as bounds, so the count is taken with every issue at its
  // earliest edge (the most held) and at its latest (the least).
  task automatic record_store_staging();
    int at = edge_count - 1;
    int most = 0;
    int least = 0;
    int position;
    for (int row = rows_received; row < rows_accepted; row++) begin
      position = row_accept_index[row];
      if (position >= resolved || cmd_issue_low[position] + ARRIVAL_EDGE > at) break;
      most++;
      if (cmd_issue_high[position] < OPEN_EDGE && cmd_issue_high[position] + ARRIVAL_EDGE <= at) least++;
    end
    most -= int'(ro_valid === 1'b1);
    least -= int'(ro_valid === 1'b1);
    held_most[at % HISTORY] = most > 0 ? most : 0;
    held_least[at % HISTORY] = least > 0 ? least : 0;
    held_edge = at;
  endtask

  // An edge waits when ro_ready is high and ro_valid low with a row held in the cycle before it. The
  // figures take the most held, so a wait is never missed.
  task automatic measure_store_wait();
    int at = edge_count - 1;
    logic waiting = ro_valid !== 1'b1 && ro_ready === 1'b1;
    logic held = held_most[at % HISTORY] > 0;
    logic surely_held = held_least[at % HISTORY] > 0;
    int position;
    int pattern;

    store_wait_run = waiting && held ? store_wait_run + 1 : 0;
    store_wait_sure_run = waiting && surely_held ? store_wait_sure_run + 1 : 0;
    if (store_wait_run > store_wait_max) store_wait_max = store_wait_run;
    if (store_wait_sure_run > store_wait_sure_max) store_wait_sure_max = store_wait_sure_run;
    if (held && !ro_forced_low && (ro_policy == RO_ONE_IN_6 || ro_policy == RO_ONE_IN_16)) begin
      pattern = 2 * int'(ro_policy == RO_ONE_IN_16) + ro_shift % 2;
      periodic_edges[pattern]++;
      if (ro_valid === 1'b1 && ro_ready === 1'b1) periodic_rows[pattern]++;
    end
    if (held) begin
      held_edges++;
      if (ro_ready === 1'b1) begin
        held_ready_edges++;
        if (ro_valid === 1'b1) held_rows_out++;
      end
    end

    // STOREs and STATUSes issued at this edge, by their earliest issue edges
    if (at >= 1 && held_most[(at - 1) % HISTORY] > 0) begin
      for (int row = rows_received; row < rows_accepted; row++) begin
        position = row_accept_index[row];
        if (position >= resolved || cmd_issue_low[position] > edge_count) break;
        if (cmd_issue_low[position] == edge_count) held_issues++;
      end
    end
  endtask

  // EVERY EDGE
  always @(posedge clk) begin
    logic op_transfer;
    logic load_transfer;
    logic ro_transfer;
    logic reset_edge;
    logic [535:0] entry;
    int row;
    logic [255:0] mask;
    logic [23:0] cmd;
    logic [15:0] arg;
    logic [11:0] flags;
    logic offer;
    logic [311:0] load_entry;

    edge_count++;
    reset_edge = !rst_n;
    op_transfer = rst_n && op_valid && op_ready;
    load_transfer = rst_n && ld_valid && ld_ready;
    ro_transfer = rst_n && ro_valid && ro_ready;

    record_store_staging();
    if (test_name == "store_stream" && !in_reset) measure_store_wait();

    // RESET WINDOW
    if (edge_count > reset_e0 && edge_count <= reset_en + RESET_TO_READY + 1) begin
      if (edge_count <= reset_en + RESET_TO_READY) begin
        if (op_ready !== 1'b0 || ld_ready !== 1'b0 || ro_valid !== 1'b0) begin
          fail($sformatf("after E%0d of a %0d-edge reset: op_ready %b ld_ready %b ro_valid %b, expected all low",
                         edge_count - 1 - reset_e0, reset_en - reset_e0 + 1, op_ready, ld_ready, ro_valid));
        end
      end else begin
        if (op_ready !== 1'b1 || ld_ready !== 1'b1 || ro_valid !== 1'b0) begin
          fail($sformatf("after En+4: op_ready %b ld_ready %b ro_valid %b, expected ready high and ro_valid low",
                         op_ready, ld_ready, ro_valid));
        end
      end
    end
    if (edge_count == first_access_edge) begin
      if (!op_transfer) fail("no operand transfer at En+5");
      if (ld_valid && !load_transfer) fail("no load transfer at En+5");
      if (op_transfer) first_op_transfers++;
      if (load_transfer) first_load_transfers++;
    end
    if (edge_count > reset_en + RESET_TO_READY + 1) begin
      power_up = 1'b0;
    end

    // ROW-OUT HOLD AND SPURIOUS ROWS
    if (!in_reset && !sampled_reset_before && ro_valid_before && !ro_ready_before) begin
      if (ro_valid !== 1'b1) begin
        fail("ro_valid fell while ro_ready was low");
      end else if (ro_data !== ro_data_before || ro_tag !== ro_tag_before) begin
        fail($sformatf("row changed while held: tag %02x to %02x", ro_tag_before, ro_tag));
      end
    end
    if (!in_reset && ro_valid === 1'b1 && rows_received >= rows_accepted) begin
      fail($sformatf("ro_valid high with no STORE or STATUS outstanding (tag %02x)", ro_tag));
    end

    // timed rows are only judged with ro_ready held high
    if (!in_reset && timed_outstanding > 0 && ro_ready !== 1'b1) begin
      fail("bench error: ro_ready low while a timed row is outstanding");
    end

    // port trace for debugging a failure
    if ($test$plusargs("trace")) begin
      $display("trace edge %0d: op %b%b %06x ld %b%b ro %b%b %02x, %0d accepted, %0d load rows, %0d of %0d rows out",
               edge_count, op_valid, op_ready, op_cmd, ld_valid, ld_ready, ro_valid, ro_ready, ro_tag,
               accepted, rows_sent, rows_received, rows_accepted);
    end

    // HANDSHAKES AND ROW-OUT VALID AS THE ISSUE MODEL PREDICTS
    if (!in_reset && expect_valid) begin
      judged_edges++;
      record_handshakes();
      if (expect_ro_valid != 2) begin
        judged_ro_edges++;
        if (ro_valid !== 1'(expect_ro_valid)) begin
          if (rows_received < rows_accepted && row_accept_index[rows_received] < resolved) begin
            fail($sformatf("ro_valid %b after edge %0d, expected %0d: row %0d (tag %02x) issued at edges %0d to %0d",
                           ro_valid, edge_count - 1, expect_ro_valid, rows_received, row_tag[rows_received],
                           cmd_issue_low[row_accept_index[rows_received]],
                           cmd_issue_high[row_accept_index[rows_received]]));
          end else begin
            fail($sformatf("ro_valid %b after edge %0d, expected %0d: %0d rows received, %0d STOREs and STATUS accepted",
                           ro_valid, edge_count - 1, expect_ro_valid, rows_received, rows_accepted));
          end
        end
      end
    end

    // FIRST SHOWING OF A ROW
    if (!in_reset && ro_valid === 1'b1 && row_shown == rows_received && rows_received < rows_accepted) begin
      row_first_shown(rows_received, edge_count);
      row_shown++;
    end

    // ROW TAKEN AT E0
    if (edge_count == reset_e0 && !power_up && ro_valid === 1'b1 && ro_ready === 1'b1) begin
      entry = expect_mem[e0_expect_ptr];
      e0_rows++;
      if (e0_outstanding == 0 || entry[528] || int'(entry[527:520]) != e0_segment) begin
        fail($sformatf("row tag %02x taken at E0 with no row outstanding", ro_tag));
      end else begin
        mask = entry[255:0];
        if (ro_tag !== entry[519:512] || (ro_data & mask) !== (entry[511:256] & mask)) begin
          fail($sformatf("row taken at E0: expected tag %02x data %064x, got tag %02x data %064x (mask %064x)",
                         entry[519:512], entry[511:256] & mask, ro_tag, ro_data & mask, mask));
        end
      end
    end

    // ROW-OUT TRANSFER
    if (ro_transfer && !in_reset) begin
      entry = expect_mem[expect_ptr];
      row = rows_received;
      last_progress_edge = edge_count;
      if (entry[528] || int'(entry[527:520]) != segment) begin
        fail($sformatf("extra row tag %02x, the stream has %0d rows", ro_tag, rows_received));
      end else begin
        mask = entry[255:0];
        if (ro_tag !== entry[519:512] || (ro_data & mask) !== (entry[511:256] & mask)) begin
          fail($sformatf("row %0d: expected tag %02x data %064x, got tag %02x data %064x (mask %064x)",
                         row, entry[519:512], entry[511:256] & mask, ro_tag, ro_data & mask, mask));
        end
        if (row < rows_accepted) begin
          if (row_flags[row][F_LATENCY] || row_flags[row][F_CONSEC]) begin
            timed_outstanding--;
          end
          if (edge_count < row_accept_edge[row] + ROW_LATENCY) begin
            fail($sformatf("row %0d transferred %0d edges after its command, earlier than E9",
                           row, edge_count - row_accept_edge[row]));
          end
          if (row_flags[row][F_LATENCY] && edge_count != row_accept_edge[row] + row_arg[row]) begin
            fail($sformatf("row %0d (tag %02x) transferred at E%0d after its command, expected E%0d",
                           row, ro_tag, edge_count - row_accept_edge[row], row_arg[row]));
          end
          if (row_flags[row][F_CONSEC] && edge_count != last_row_edge + 1) begin
            fail($sformatf("row %0d (tag %02x) transferred %0d edges after the row before, expected 1",
                           row, ro_tag, edge_count - last_row_edge));
          end
          if (row_flags[row][F_WINDOW]) begin
            window_edge[row_arg[row]] = edge_count;
          end
          if (row_flags[row][F_LANES]) begin
            lanes_seen = int'(ro_data[223:192]);
          end
        end
        expect_ptr++;
      end
      row_edge[rows_received] = edge_count;
      rows_received++;
      last_row_edge = edge_count;
    end

    // OPERAND TRANSFER
    if (prompt_edge == edge_count && !op_transfer) begin
      fail($sformatf("command %0d not accepted at the first edge it was offered (op_ready low)", op_position));
    end
    if (op_transfer && !in_reset) begin
      cmd = op_cmd;
      if (!op_presenting) begin
        fail("an operand transfer that the bench did not offer");
      end else begin
        cmd_accept_edge[accepted] = edge_count;
        cmd_phases[accepted] = 1;
        if (cmd[OPCODE_MSB:OPCODE_LSB] == OP_MOPA) begin
          cmd_phases[accepted] = cmd[MOPA_SIZE_BIT] ? PHASES_INT16 : PHASES_INT8;
        end
        cmd_load_number[accepted] = -1;
        cmd_loads_before[accepted] = loads_accepted;
        if (cmd[OPCODE_MSB:OPCODE_LSB] == OP_LOAD) begin
          cmd_load_number[accepted] = loads_accepted;
          loads_accepted++;
        end
        cmd_row_number[accepted] = produces_row(cmd) ? rows_accepted : -1;
        if (produces_row(cmd)) begin
          row_accept_edge[rows_accepted] = edge_count;
          row_accept_index[rows_accepted] = accepted;
          row_tag[rows_accepted] = cmd[TAG_MSB:TAG_LSB];
          row_flags[rows_accepted] = cmd_flags(op_position);
          row_arg[rows_accepted] = int'(cmd_arg(op_position));
          if (row_flags[rows_accepted][F_LATENCY] || row_flags[rows_accepted][F_CONSEC]) begin
            timed_outstanding++;
          end
          rows_accepted++;
        end
        accepted++;
        cmd_ptr = op_position + 1;
        if (ro_low_span[op_position] > 0) ro_low_left = ro_low_span[op_position];
      end
      op_presenting = 1'b0;
      last_accept_edge = edge_count;
      last_progress_edge = edge_count;
    end

    // LOAD TRANSFER
    if (load_presenting && !in_reset) load_offer_edges++;
    if (load_transfer && !in_reset) begin
      if (!load_presenting) begin
        fail("a load transfer that the bench did not offer");
      end
      load_edge[rows_sent] = edge_count;
      rows_sent++;
      load_ptr++;
      load_presenting = 1'b0;
      load_eligible_edge = -1;
      last_progress_edge = edge_count;
    end

    if (!in_reset) begin
      resolve_issues();
      settle_pacing();
      predict_row_valid();
      history_next_accepted = accepted;
      history_next_rows_sent = rows_sent;
      judge_handshakes(1'b0);
    end

    sampled_reset_before = reset_edge;
    ro_valid_before = ro_valid;
    ro_ready_before = ro_ready;
    ro_data_before = ro_data;
    ro_tag_before = ro_tag;

    // WATCHDOG
    if (edge_count > EDGE_LIMIT) begin
      fail($sformatf("watchdog: %0d edges", edge_count));
      $finish;
    end
    if (!done && !in_reset && edge_count - last_progress_edge > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d edges, %0d of %0d rows received, command entry %0d",
                     STALL_LIMIT, rows_received, rows_accepted, cmd_ptr));
      $finish;
    end

    scan_en <= 1'b0;
    scan_in <= {(SCAN_BITS-32)'(random32()), random32()};

    // RESET SEQUENCE IN PROGRESS
    if (in_reset) begin
      if (edge_count == reset_en) begin
        rst_n <= 1'b1;
      end
      if (edge_count < reset_en + RESET_TO_READY) begin
        drive_op_junk(1'b1);
        drive_load_junk(1'b1);
        ro_ready <= 1'(random32());
      end else begin
        in_reset = 1'b0;
        first_access_edge = edge_count + 1;
        resets_done++;
        if (reset_en == reset_e0) one_edge_resets++;
        last_accept_edge = edge_count;
        last_progress_edge = edge_count;
        op_gap_left = 0;
        load_gap_left = 0;
      end
    end

    // CUT THE SEGMENT WITH A RESET
    if (!in_reset && cut_accepts >= 0) begin
      if (!cut_armed && (accepted >= cut_accepts || edge_count - last_progress_edge >= CUT_STALL_EDGES)) begin
        cut_armed = 1'b1;
        cut_delay = random_below(16);
        cut_aim_row = random_below(2) == 0;
        cut_wait = 0;
      end
      if (cut_armed) begin
        // half the resets wait for a held row, so that E0 takes it
        if (cut_delay == 0 && (!cut_aim_row || (ro_valid && !ro_ready) || cut_wait >= AIM_EDGES)) begin
          judge_handshakes(1'b1);
          e0_expect_ptr = expect_ptr;
          e0_segment = segment;
          e0_outstanding = rows_accepted - rows_received;
          ro_ready <= cut_aim_row ? 1'b1 : 1'(random32());
          start_reset(segment_reset_length[segment]);
          begin_segment(segment + 1);
          drive_op_junk(1'b1);
          // a STORE or STATUS offered at E0 shows as a spurious row if it is kept
          op_cmd <= {1'(random32()) ? OP_STORE : OP_STATUS, 21'(random32())};
          drive_load_junk(1'b1);
        end else if (cut_delay > 0) begin
          cut_delay--;
        end else begin
          cut_wait++;
        end
      end
    end

    // NORMAL TRAFFIC
    if (!in_reset) begin
      // operand channel
      if (!op_presenting) begin
        while (has_flag(cmd_ptr, F_MODE)) begin
          arg = cmd_arg(cmd_ptr);
          ro_policy = int'(arg[3:0]);
          ro_shift = int'(arg[15:12]);
          op_gap_policy = int'(arg[7:4]);
          load_gap_policy = int'(arg[11:8]);
          cmd_ptr++;
        end
        if (!is_marker(cmd_ptr)) begin
          flags = cmd_flags(cmd_ptr);
          offer = 1'b0;
          if (edge_count + 1 == first_access_edge) begin
            offer = 1'b1;
          end else if (flags[F_IDLE]) begin
            offer = block_idle();
          end else if (flags[F_CHAIN]) begin
            offer = 1'b1;
          end else if (flags[F_DELAY]) begin
            offer = edge_count - last_accept_edge >= int'(cmd_arg(cmd_ptr));
          end else if (op_gap_left > 0) begin
            op_gap_left--;
          end else begin
            offer = 1'b1;
          end
          if (offer) begin
            op_presenting = 1'b1;
            op_position = cmd_ptr;
            op_gap_left = draw_gap(op_gap_policy);
            if (flags[F_PROMPT]) prompt_edge = edge_count + 1;
            drive_op(cmd_ptr);
          end else begin
            drive_op_junk(1'b0);
          end
        end else begin
          drive_op_junk(1'b0);
        end
      end

      // load channel
      if (!load_presenting) begin
        load_entry = load_mem[load_ptr];
        offer = 1'b0;
        if (!load_entry[272] && int'(load_entry[271:264]) == segment && load_entry[311:296] != RELEASE_NEVER) begin
          if (load_eligible_edge < 0 && (load_entry[311:296] == RELEASE_NOW || cmd_ptr > int'(load_entry[311:296]))) begin
            load_eligible_edge = edge_count;
          end
          if (load_eligible_edge >= 0 && edge_count >= load_eligible_edge + int'(load_entry[295:280])) begin
            if (edge_count + 1 == first_access_edge) begin
              offer = 1'b1;
            end else if (load_gap_left > 0) begin
              load_gap_left--;
            end else begin
              offer = 1'b1;
            end
          end
        end
        if (offer) begin
          load_presenting = 1'b1;
          load_gap_left = draw_gap(load_gap_policy);
          ld_valid <= 1'b1;
          ld_data <= load_entry[255:0];
          ld_row <= load_entry[260:256];
        end else begin
          drive_load_junk(1'b0);
        end
      end

      ro_ready <= draw_ro_ready();

      // end of the run
      if (!done && segment_reset_length[segment] == 0 && has_flag(cmd_ptr, F_END) && !op_presenting &&
          expect_mem[expect_ptr][528] && rows_received == rows_accepted) begin
        done = 1'b1;
        done_edge = edge_count;
      end
    end

    if (done && edge_count >= done_edge + DRAIN_EDGES) begin
      finish_test();
      if (then_name != "") begin
        start_next_test();
      end else begin
        finish_run();
      end
    end
  end

  // LOAD STREAM PHASES
  function automatic int load_issue_edge(int number);
    for (int position = 0; position < resolved; position++) begin
      if (cmd_load_number[position] == number) begin
        return cmd_issue_low[position] == cmd_issue_high[position] ? cmd_issue_low[position] : -1;
      end
    end
    return -1;
  endfunction

  function automatic int rows_taken_by(int at);
    int count = 0;
    while (count < rows_sent && load_edge[count] <= at) count++;
    return count;
  endfunction

  // Settled, the port takes a row and a LOAD issues at least every two edges, between the issue
  // edges of LOADs first and last. Under release 1.3 the runs are only reported.
  task automatic check_stream_phase(string phase, int first, int last);
    int start = load_issue_edge(first);
    int stop = load_issue_edge(last);
    int previous;
    int issue;
    int load_idle_max = 0;
    int load_idle_at = start;
    int row_idle_max = 0;
    int row_idle_at = start;

    if (start < 0 || stop < 0 || last >= loads_accepted) begin
      fail($sformatf("%s: the issue edges of LOADs %0d and %0d are not pinned, so its rates can't be judged",
                     phase, first, last));
      return;
    end
    if (rows_sent == 0 || load_edge[rows_sent-1] <= stop) begin
      fail($sformatf("bench error: %s: the load stream ended by edge %0d, inside the phase", phase, stop));
      return;
    end

    previous = start;
    for (int number = first + 1; number <= last; number++) begin
      issue = load_issue_edge(number);
      if (issue < 0) begin
        fail($sformatf("%s: the issue edge of LOAD %0d is not pinned, so its rates can't be judged", phase, number));
        return;
      end
      if (issue - previous - 1 > load_idle_max) begin
        load_idle_max = issue - previous - 1;
        load_idle_at = previous;
      end
      previous = issue;
    end

    previous = start - 1;
    for (int row = rows_taken_by(start - 1); row < rows_sent && load_edge[row] <= stop; row++) begin
      if (load_edge[row] - previous - 1 > row_idle_max) begin
        row_idle_max = load_edge[row] - previous - 1;
        row_idle_at = previous;
      end
      previous = load_edge[row];
    end
    if (stop - previous > row_idle_max) begin
      row_idle_max = stop - previous;
      row_idle_at = previous;
    end

    $display("bench: %s, LOADs %0d to %0d at edges %0d to %0d, at most %0d edges running without a LOAD and %0d without a row",
             phase, first, last, start, stop, load_idle_max, row_idle_max);
    if (read_turns && load_idle_max > 1) begin
      fail($sformatf("%s: no LOAD issued for %0d edges running after edge %0d", phase, load_idle_max, load_idle_at));
    end
    if (read_turns && row_idle_max > 1) begin
      fail($sformatf("%s: the load port took no row for %0d edges running after edge %0d", phase, row_idle_max, row_idle_at));
    end
  endtask

  // The first LOAD must issue at the edge after the 64th row's transfer, and the LOADs around the NOP
  // two and then three edges apart, or the phases miss the case they are built for.
  task automatic load_stream_phases();
    int first_issue = load_issue_edge(0);
    int full_edge = rows_sent >= LOAD_DEPTH ? load_edge[LOAD_DEPTH-1] : -1;
    int before_gap = load_issue_edge(STREAM_GAP_LOAD - 2);
    int last_before = load_issue_edge(STREAM_GAP_LOAD - 1);
    int after_gap = load_issue_edge(STREAM_GAP_LOAD);

    $display("bench: phase 1, the 64th row taken at edge %0d and the first LOAD issued at edge %0d",
             full_edge, first_issue);
    if (first_issue < 0 || first_issue != full_edge + 1) begin
      fail($sformatf("bench error: phase 1: the first LOAD issued at edge %0d, not the edge after the 64th row (edge %0d)",
                     first_issue, full_edge));
    end
    check_stream_phase("phase 1", STREAM_SETTLE, STREAM_GAP_LOAD - 1);

    $display("bench: phase 2, LOADs %0d to %0d issued at edges %0d, %0d and %0d, with %0d rows held after the NOP",
             STREAM_GAP_LOAD - 2, STREAM_GAP_LOAD, before_gap, last_before, after_gap,
             rows_taken_by(last_before + 2) - STREAM_GAP_LOAD);
    if (read_turns && (last_before - before_gap != 2 || after_gap - last_before != 3)) begin
      fail($sformatf("bench error: phase 2: LOADs %0d to %0d issued at edges %0d, %0d and %0d, not two and then three edges apart",
                     STREAM_GAP_LOAD - 2, STREAM_GAP_LOAD, before_gap, last_before, after_gap));
    end
    check_stream_phase("phase 2", STREAM_GAP_LOAD + STREAM_SETTLE, STREAM_ROWS / 2 - 1);
  endtask

  // LOAD STREAM FIGURES
  // A LOAD's wait is its issue edge less the earliest edge that the other issue rules allow: one edge
  // after its acceptance and one after the last phase of the command ahead. Counted are the LOADs
  // whose row was transferred at least two edges before that edge, and whose own issue edge and that
  // of the command ahead the rows out have pinned. Every LOAD must be pinned, and only the one at
  // STREAM_REFILL waits for its row.
  // The row rate divides the rows taken by the edges at which a row was offered (ld_valid high), so the
  // pause before the held-back rows is left out and both releases are measured on the same offers.
  task automatic load_stream_figures();
    int wait_max = 0;
    int measured = 0;
    int pinned = 0;
    int due;
    int number;
    real rate;

    for (int position = 0; position < resolved; position++) begin
      number = cmd_load_number[position];
      if (number < 0 || cmd_issue_low[position] != cmd_issue_high[position]) continue;
      if (position > 0 && cmd_issue_low[position-1] != cmd_issue_high[position-1]) continue;
      pinned++;
      due = cmd_accept_edge[position] + 1;
      if (position > 0 && cmd_issue_low[position-1] + cmd_phases[position-1] > due) begin
        due = cmd_issue_low[position-1] + cmd_phases[position-1];
      end
      if (load_edge[number] + 2 > due) continue;
      measured++;
      if (cmd_issue_low[position] - due > wait_max) wait_max = cmd_issue_low[position] - due;
    end
    rate = load_offer_edges > 0 ? real'(rows_sent) / real'(load_offer_edges) : 0.0;

    $display("bench: %0d of %0d LOADs waited on a staged row with pinned issue edges, %0d rows in %0d offered edges",
             measured, loads_accepted, rows_sent, load_offer_edges);
    $display("bench: longest run of rows refused with fewer than %0d held, %0d edges", LOAD_DEPTH, refused_run_max);
    $display("FIGURE load_wait_max %0d", wait_max);
    $display("FIGURE load_rows_per_cycle %0.2f", rate);
    load_stream_phases();
    if (read_turns) begin
      if (pinned != loads_accepted) begin
        fail($sformatf("only %0d of %0d LOADs had pinned issue edges", pinned, loads_accepted));
      end
      if (wait_max > LOAD_WAIT_LIMIT) begin
        fail($sformatf("a LOAD with its row staged waited %0d edges, more than %0d", wait_max, LOAD_WAIT_LIMIT));
      end
      if (refused_run_max > 1) begin
        fail($sformatf("the load port took no row for %0d edges running with fewer than %0d rows held",
                       refused_run_max, LOAD_DEPTH));
      end
    end
  endtask

  // STORE STREAM FIGURES
  // The rows-out rate is the rows transferred at edges with ro_ready high and a row held, over those
  // edges. +store_wait_limit=N fails the run on a longer wait.
  task automatic store_stream_figures();
    int limit;
    real rate = held_ready_edges > 0 ? real'(held_rows_out) / real'(held_ready_edges) : 0.0;
    real issue_rate = held_edges > 0 ? real'(held_issues) / real'(held_edges) : 0.0;

    $display("bench: rows held after %0d edges, %0d of them followed by ro_ready high, %0d rows out at those",
             held_edges, held_ready_edges, held_rows_out);
    $display("bench: %0d STOREs and STATUSes issued while rows were held, %0.2f a cycle by their earliest issue edges",
             held_issues, issue_rate);
    $display("bench: longest wait with a row held at the latest issue edges, %0d edges", store_wait_sure_max);
    for (int pattern = 0; pattern < 4; pattern++) begin
      $display("bench: ro_ready low one edge in %0d at offset %0d, %0d rows out in %0d edges with a row held, %0.3f an edge",
               pattern < 2 ? 6 : 16, pattern % 2, periodic_rows[pattern], periodic_edges[pattern],
               periodic_edges[pattern] > 0 ? real'(periodic_rows[pattern]) / real'(periodic_edges[pattern]) : 0.0);
      if (periodic_edges[pattern] == 0) begin
        fail("bench error: a periodic ro_ready pattern of store_stream held no row");
      end
    end
    $display("FIGURE store_wait_max %0d", store_wait_max);
    $display("FIGURE store_rows_per_cycle %0.2f", rate);
    if (held_edges == 0) begin
      fail("bench error: store_stream held no row, so its figures measure nothing");
    end
    if ($value$plusargs("store_wait_limit=%d", limit) && store_wait_max > limit) begin
      fail($sformatf("ro_valid low with ro_ready high and a row held for %0d edges, more than %0d",
                     store_wait_max, limit));
    end
  endtask

  // RESULTS
  task automatic finish_test();
    judge_handshakes(1'b1);
    if (op_ready !== 1'b1) begin
      fail("op_ready low with the queue drained");
    end
    if (has_windows) begin
      real int8_rate;
      real int16_rate;
      int int8_cycles = window_edge[1] - window_edge[0] - 1;
      int int16_cycles = window_edge[3] - window_edge[2] - 1;
      int8_rate = int8_cycles > 0 ? real'(window_macs[0]) / real'(int8_cycles) : 0.0;
      int16_rate = int16_cycles > 0 ? real'(window_macs[1]) / real'(int16_cycles) : 0.0;
      $display("bench: INT8 window %0d MACs in %0d cycles, INT16 window %0d MACs in %0d cycles",
               window_macs[0], int8_cycles, window_macs[1], int16_cycles);
      $display("FIGURE int8_macs_per_cycle %0.2f", int8_rate);
      $display("FIGURE int16_macs_per_cycle %0.2f", int16_rate);
      $display("FIGURE lanes %0d", lanes_seen);
      if (lanes_seen != LANES) begin
        fail($sformatf("STATUS gives %0d lanes, the package %0d", lanes_seen, LANES));
      end
      if (int8_rate < real'(8 * lanes_seen)) begin
        fail($sformatf("INT8 rate %0.2f below %0d MACs a cycle", int8_rate, 8 * lanes_seen));
      end
      if (int16_rate < real'(lanes_seen)) begin
        fail($sformatf("INT16 rate %0.2f below %0d MACs a cycle", int16_rate, lanes_seen));
      end
    end
    $display("bench: %0d edges judged, op_ready exact at %0d, ld_ready at %0d, ro_valid at %0d",
             judged_edges, judged_op_edges, judged_ld_edges, judged_ro_edges);
    $display("bench: %0d rows first shown exactly eight edges after their issue, %0d rows taken at E0", timed_rows, e0_rows);
    $display("bench: %0d resets, %0d of one edge, with %0d operand and %0d load transfers at En+5",
             resets_done, one_edge_resets, first_op_transfers, first_load_transfers);
    $display("bench: %0d LOADs issued later than their row allowed, by %0d edges in all", late_loads, late_load_edges);
    if (read_turns) begin
      $display("bench: ld_ready by release 1.4, %0d edges judged on the replayed staging with %0d read turns, %0d lows only possible",
               staging_checked, read_turns_seen, loose_lows);
    end
    if (test_name == "load_stream") begin
      load_stream_figures();
    end
    if (test_name == "store_stream") begin
      store_stream_figures();
    end
    $display("bench: %0d segments, %0d rows checked in the last, %0d edges", segment + 1, rows_received, edge_count);
    $display("bench: test %s ended with %0d errors", test_name, errors - test_first_error);
  endtask

  // SECOND TEST OF THE RUN
  // The block is idle and drained here. A reset of the minimum length starts the next test, with every
  // valid held high and ro_ready high, so that a transfer accepted in reset or a row taken at E0 fails.
  task automatic start_next_test();
    e0_expect_ptr = 0;
    e0_segment = 0;
    e0_outstanding = 0;
    test_name = then_name;
    then_name = "";
    load_case();
    clear_test_state();
    ro_ready <= 1'b1;
    start_reset(RESET_MIN_EDGES);
    begin_segment(0);
    drive_op_junk(1'b1);
    op_cmd <= {1'(random32()) ? OP_STORE : OP_STATUS, 21'(random32())};
    drive_load_junk(1'b1);
  endtask

  task automatic finish_run();
    // the whole run's edges, both tests and the reset between them where there are two
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

endmodule

`undef MMA_BENCH_DUT
`undef MMA_BENCH_CASES
