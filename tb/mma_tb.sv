`timescale 1ns/1ps

module mma_tb;
  import mma_pkg::*;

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
  localparam int GAP_NONE = 0;
  localparam int GAP_SHORT = 1;
  localparam int GAP_LONG = 2;

  localparam int ROW_LATENCY = 9;            // accept edge to row transfer, idle block
  localparam int ISSUE_TO_ROW = 8;           // issue edge to the first edge that samples the row
  localparam int OPEN_EDGE = 1 << 30;        // issue edge not bounded above
  localparam int HISTORY = 1024;             // edges of handshakes waiting for their verdict
  localparam int RESET_TO_READY = 4;         // ready rises after En+4
  localparam int HOLD_EDGES = 48;            // RO_HOLD releases ro_ready after this long without a transfer
  localparam int AIM_EDGES = 200;
  localparam int IDLE_EDGES = 16;
  localparam int CUT_STALL_EDGES = 64;
  localparam int STALL_LIMIT = 4000;
  localparam int EDGE_LIMIT = 60000;
  localparam int DRAIN_EDGES = 64;
  localparam int ERROR_LIMIT = 20;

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

  mma_top dut (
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
  int seed;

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

  int accepted;                              // commands accepted since reset
  int rows_accepted;
  int rows_received;
  int rows_sent;                             // load rows transferred since reset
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

  // LOAD AND SCAN THE CASE FILES
  initial begin
    string folder;
    int found_end;
    int open_window;
    int owner;
    real shown_period;
    logic [11:0] flags;
    logic [23:0] command;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mix_compute";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", shown_period)) begin
      shown_period = 0.6896;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'h0000_0100_0000_01B3;
    for (int i = 0; i < 8; i++) begin
      void'(random32());
    end

    for (int i = 0; i < CMD_MAX; i++) cmd_mem[i] = '0;
    for (int i = 0; i < LOAD_MAX; i++) load_mem[i] = '0;
    for (int i = 0; i < EXPECT_MAX; i++) expect_mem[i] = '0;
    for (int i = 0; i < OPERAND_MAX; i++) operand_mem[i] = '1;
    folder = "tests/cases/";
    $readmemh({folder, "operands.hex"}, operand_mem);
    $readmemh({folder, test_name, ".cmd.hex"}, cmd_mem);
    $readmemh({folder, test_name, ".load.hex"}, load_mem);
    $readmemh({folder, test_name, ".expect.hex"}, expect_mem);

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
    if (operand_mem[0] == '1) begin
      $display("BENCH FAIL: operands.hex is missing");
      $finish;
    end
    $display("bench: test %s seed %0d, %0d segments, period %0.4f ns", test_name, seed, segments, shown_period);

    // bench state
    edge_count = 0;
    errors = 0;
    timed_outstanding = 0;
    ro_policy = RO_HIGH;
    op_gap_policy = GAP_NONE;
    load_gap_policy = GAP_NONE;
    ro_run_left = 0;
    ro_run_level = 1'b1;
    last_accept_edge = 0;
    last_progress_edge = 0;
    last_row_edge = -10;
    lanes_seen = -1;
    done = 1'b0;
    done_edge = 0;
    first_access_edge = -1;
    judged_edges = 0;
    late_loads = 0;
    late_load_edges = 0;
    judged_op_edges = 0;
    judged_ld_edges = 0;
    judged_ro_edges = 0;
    timed_rows = 0;
    e0_rows = 0;
    sampled_reset_before = 1'b1;
    ro_valid_before = 1'b0;
    ro_ready_before = 1'b0;
    ro_data_before = '0;
    ro_tag_before = '0;
    for (int i = 0; i < 4; i++) window_edge[i] = -1;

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
    loads_accepted = 0;
    resolved = 0;
    history_count = 0;
    history_judged = 0;
    history_next_accepted = 0;
    history_next_rows_sent = 0;
    row_shown = 0;
    expect_valid = 1'b0;
    timed_outstanding = 0;
    op_presenting = 1'b0;
    load_presenting = 1'b0;
    load_eligible_edge = -1;
    prompt_edge = -1;
    op_gap_left = 0;
    load_gap_left = 0;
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
    case (ro_policy)
      RO_HIGH: return 1'b1;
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
  // places ahead leaves on row out, and is open above too. Every other issue edge follows exactly from
  // the one ahead. A row first shown pins its own issue edge and, through the rules, those around it.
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
    // bounds narrowed earlier stay narrowed
    if (position < resolved) begin
      if (cmd_issue_low[position] > low) low = cmd_issue_low[position];
      if (cmd_issue_high[position] < high) high = cmd_issue_high[position];
    end
    cmd_issue_low[position] = low;
    cmd_issue_high[position] = high;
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
              !wait_open(k) && cmd_issue_low[k] > wait_floor(k);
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
      if (load_surely < LOAD_DEPTH) begin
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
      end
      op_presenting = 1'b0;
      last_accept_edge = edge_count;
      last_progress_edge = edge_count;
    end

    // LOAD TRANSFER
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
      finish_run();
    end
  end

  // RESULTS
  task automatic finish_run();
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
    $display("bench: %0d LOADs issued later than their row allowed, by %0d edges in all", late_loads, late_load_edges);
    $display("FIGURE cycles %0d", edge_count);
    $display("bench: %0d segments, %0d rows checked in the last, %0d edges", segment + 1, rows_received, edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

endmodule
