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

  localparam logic [15:0] RELEASE_NOW = 16'hFFFF;
  localparam logic [15:0] RELEASE_NEVER = 16'hFFFE;

  // TRAFFIC POLICIES
  localparam int RO_HIGH = 0;
  localparam int RO_RANDOM = 1;
  localparam int RO_STALLS = 2;
  localparam int RO_MOSTLY = 3;
  localparam int GAP_NONE = 0;
  localparam int GAP_SHORT = 1;
  localparam int GAP_LONG = 2;

  localparam int ROW_LATENCY = 9;            // accept edge to row transfer, idle block
  localparam int RESET_TO_READY = 4;         // ready rises after En+4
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
  int issued_bound;
  logic op_room_before;
  logic load_room_before;
  int loads_before [CMD_MAX+1];
  int row_accept_edge [EXPECT_MAX];
  int row_accept_index [EXPECT_MAX];
  logic [11:0] row_flags [EXPECT_MAX];
  int row_arg [EXPECT_MAX];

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
    issued_bound = 0;
    timed_outstanding = 0;
    loads_before[0] = 0;
    op_room_before = 1'b0;
    load_room_before = 1'b0;
    op_presenting = 1'b0;
    load_presenting = 1'b0;
    load_eligible_edge = -1;
    prompt_edge = -1;
    op_gap_left = 0;
    load_gap_left = 0;
    cut_armed = 1'b0;
    cut_delay = -1;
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


  // EVERY EDGE
  always @(posedge clk) begin
    logic op_transfer;
    logic load_transfer;
    logic ro_transfer;
    logic reset_edge;
    int window_start;
    logic [535:0] entry;
    int row;
    logic [255:0] mask;
    logic [23:0] cmd;
    logic [15:0] arg;
    logic [11:0] flags;
    logic offer;
    logic [311:0] load_entry;
    logic op_room;
    logic load_room;

    edge_count++;
    reset_edge = !rst_n;
    op_transfer = rst_n && op_valid && op_ready;
    load_transfer = rst_n && ld_valid && ld_ready;
    ro_transfer = rst_n && ro_valid && ro_ready;

    // RESET WINDOW
    window_start = power_up ? reset_e0 + 1 : reset_e0;
    if (edge_count > window_start && edge_count <= reset_en + RESET_TO_READY + 1) begin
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

    // READY WHILE THERE IS ROOM
    if (!in_reset && edge_count > first_access_edge) begin
      if (ro_valid && rows_received < rows_accepted) begin
        if (row_accept_index[rows_received] + 1 > issued_bound) begin
          issued_bound = row_accept_index[rows_received] + 1;
        end
      end
      op_room = accepted - issued_bound <= QUEUE_DEPTH - 2;
      load_room = rows_sent - loads_before[issued_bound] <= LOAD_DEPTH - 2;
      if (op_room && op_room_before && op_ready !== 1'b1) begin
        fail($sformatf("op_ready low with at most %0d commands queued", accepted - issued_bound));
      end
      if (load_room && load_room_before && ld_ready !== 1'b1) begin
        fail($sformatf("ld_ready low with at most %0d load rows staged", rows_sent - loads_before[issued_bound]));
      end
      op_room_before = op_room;
      load_room_before = load_room;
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
        if (produces_row(cmd)) begin
          row_accept_edge[rows_accepted] = edge_count;
          row_accept_index[rows_accepted] = accepted;
          row_flags[rows_accepted] = cmd_flags(op_position);
          row_arg[rows_accepted] = int'(cmd_arg(op_position));
          if (row_flags[rows_accepted][F_LATENCY] || row_flags[rows_accepted][F_CONSEC]) begin
            timed_outstanding++;
          end
          rows_accepted++;
        end
        loads_before[accepted+1] = loads_before[accepted] +
                                   (cmd[OPCODE_MSB:OPCODE_LSB] == OP_LOAD ? 1 : 0);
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
      rows_sent++;
      load_ptr++;
      load_presenting = 1'b0;
      load_eligible_edge = -1;
      last_progress_edge = edge_count;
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
      end
      if (cut_armed) begin
        if (cut_delay == 0) begin
          start_reset(segment_reset_length[segment]);
          begin_segment(segment + 1);
          drive_op_junk(1'b1);
          // a STORE or STATUS offered at E0 shows as a spurious row if it is kept
          op_cmd <= {1'(random32()) ? OP_STORE : OP_STATUS, 21'(random32())};
          drive_load_junk(1'b1);
          ro_ready <= 1'(random32());
        end else begin
          cut_delay--;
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
