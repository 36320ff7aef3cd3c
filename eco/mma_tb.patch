--- a/tb/mma_tb.sv
+++ b/tb/mma_tb.sv
@@ -41,6 +41,7 @@
   localparam int OPEN_EDGE = 1 << 30;        // issue edge not bounded above
   localparam int HISTORY = 1024;             // edges of handshakes waiting for their verdict
   localparam int RESET_TO_READY = 4;         // ready rises after En+4
+  localparam int RESET_MIN_EDGES = 1;        // minimum reset length, between the two tests of a run
   localparam int HOLD_EDGES = 48;            // RO_HOLD releases ro_ready after this long without a transfer
   localparam int AIM_EDGES = 200;
   localparam int IDLE_EDGES = 16;
@@ -49,6 +50,15 @@
   localparam int EDGE_LIMIT = 60000;
   localparam int DRAIN_EDGES = 64;
   localparam int ERROR_LIMIT = 20;
+  localparam int STREAM_ROWS = 400;          // load_stream rows, half before the pause
+  localparam int STREAM_FILL = LOAD_DEPTH - 2; // edges from the first access to the first LOAD's offer
+  localparam int STREAM_GAP_LOAD = 100;      // load_stream LOAD held back one edge by a NOP
+  localparam int STREAM_SETTLE = 20;         // LOADs of a load_stream phase before its rates are judged
+  localparam int STREAM_PAUSE = 160;         // load_stream LOAD pause, long enough to fill the staging
+  localparam int STREAM_REFILL = 300;        // load_stream row held until its LOAD is accepted
+  localparam int STREAM_REFILL_DELAY = 16;   // and this many edges more, so the staging drains
+  localparam int LOAD_WAIT_LIMIT = 3;
+  localparam logic [31:0] EXPECTED_BLOCK_ID = 32'h4D4D_4131;
 
   // CLOCK
   real period_ns;
@@ -113,7 +123,10 @@
   logic [575:0] operand_mem [OPERAND_MAX];
 
   string test_name;
+  string then_name;                          // test run after a reset, empty for none
   int seed;
+  string ld_rule;
+  logic read_turns;                          // ld_ready by the release 1.4 rule
 
   int segments;
   int segment_start [SEGMENT_MAX];
@@ -185,6 +198,7 @@
   // BENCH STATE
   int edge_count;
   int errors;
+  int test_first_error;                      // errors before the current test
   int segment;
   int cmd_ptr;
   int load_ptr;
@@ -221,6 +235,7 @@
   int rows_accepted;
   int rows_received;
   int rows_sent;                             // load rows transferred since reset
+  int load_offer_edges;                      // edges with a load row offered since reset
   int row_accept_edge [EXPECT_MAX];
   int row_accept_index [EXPECT_MAX];
   logic [11:0] row_flags [EXPECT_MAX];
@@ -247,6 +262,7 @@
   logic history_ld_ready [HISTORY];
   int history_accepted [HISTORY];
   int history_rows_sent [HISTORY];
+  logic history_ld_valid [HISTORY];          // ld_valid at the edge after
   int history_count;
   int history_judged;
   int history_next_accepted;                 // counts after the last edge
@@ -261,6 +277,22 @@
   int judged_ro_edges;
   int timed_rows;
 
+  // load staging as the interface note describes it, replayed at judged edges
+  logic staging_known;
+  logic staging_input;
+  logic staging_head;
+  int staging_stored;
+  logic staging_reading;
+  logic staging_turn;
+  logic staging_ready;                       // ld_ready the replay gave after the edge before
+  int staging_checked;                       // edges judged with the staging replayed
+  int read_turns_seen;
+  int loose_lows;                            // lows judged possible but not decided
+  int previous_judged;
+  logic previous_low_below_rule;
+  int refused_run;
+  int refused_run_max;
+
   // row taken at E0 of a reset in mid-traffic
   int e0_expect_ptr;
   int e0_segment;
@@ -284,25 +316,100 @@
   logic [VEC_BITS-1:0] ro_data_before;
   logic [TAG_BITS-1:0] ro_tag_before;
 
-  // LOAD AND SCAN THE CASE FILES
+  // RUN START
   initial begin
-    string folder;
-    int found_end;
-    int open_window;
-    int owner;
+    logic then_given;
     real shown_period;
-    logic [11:0] flags;
-    logic [23:0] command;
 
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "mix_compute";
     end
+    then_given = $value$plusargs("then=%s", then_name);
+    if (!then_given) begin
+      then_name = "";
+    end
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
+    if (!$value$plusargs("ld_rule=%s", ld_rule)) begin
+      ld_rule = "1.4";
+    end
+    if (ld_rule != "1.3" && ld_rule != "1.4") begin
+      $display("BENCH FAIL: +ld_rule=%s, expected 1.3 or 1.4", ld_rule);
+      $finish;
+    end
+    read_turns = ld_rule == "1.4";
     if (!$value$plusargs("period_ns=%f", shown_period)) begin
       shown_period = 0.6896;
     end
+    if (!case_exists(test_name)) begin
+      $display("BENCH FAIL: +test=%s names no test", test_name);
+      $finish;
+    end
+    if (then_given && (!case_exists(then_name) || then_name == test_name)) begin
+      $display("BENCH FAIL: +then=%s names no test, or the same test as +test", then_name);
+      $finish;
+    end
+    $display("bench: period %0.4f ns, ld_ready by release %s", shown_period, ld_rule);
+
+    for (int i = 0; i < OPERAND_MAX; i++) operand_mem[i] = '1;
+    $readmemh("tests/cases/operands.hex", operand_mem);
+    if (operand_mem[0] == '1) begin
+      $display("BENCH FAIL: operands.hex is missing");
+      $finish;
+    end
+
+    edge_count = 0;
+    errors = 0;
+    sampled_reset_before = 1'b1;
+    ro_valid_before = 1'b0;
+    ro_ready_before = 1'b0;
+    ro_data_before = '0;
+    ro_tag_before = '0;
+    load_case();
+    clear_test_state();
+
+    // power-up reset with every valid high
+    rst_n = 1'b0;
+    power_up = 1'b1;
+    in_reset = 1'b1;
+    reset_e0 = 1;
+    op_valid = 1'b1;
+    op_cmd = '0;
+    op_col = '0;
+    op_row = '0;
+    op_col_pred = '0;
+    op_row_pred = '0;
+    ld_valid = 1'b1;
+    ld_data = '0;
+    ld_row = '0;
+    ro_ready = 1'b0;
+    scan_en = 1'b0;
+    scan_in = '0;
+    reset_en = int'(cmd_arg(0));
+    begin_segment(0);
+  end
+
+  // CASE FILES
+  function automatic logic case_exists(string name);
+    int file;
+    if (name == "load_stream") return 1'b1;
+    if (name == "") return 1'b0;
+    file = $fopen({"tests/cases/", name, ".cmd.hex"}, "r");
+    if (file == 0) return 1'b0;
+    $fclose(file);
+    return 1'b1;
+  endfunction
+
+  // Every test draws from the seed afresh, so a test run second sees the data it sees alone.
+  task automatic load_case();
+    string folder;
+    int found_end;
+    int open_window;
+    int owner;
+    logic [11:0] flags;
+    logic [23:0] command;
+
     random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'h0000_0100_0000_01B3;
     for (int i = 0; i < 8; i++) begin
       void'(random32());
@@ -311,12 +418,14 @@
     for (int i = 0; i < CMD_MAX; i++) cmd_mem[i] = '0;
     for (int i = 0; i < LOAD_MAX; i++) load_mem[i] = '0;
     for (int i = 0; i < EXPECT_MAX; i++) expect_mem[i] = '0;
-    for (int i = 0; i < OPERAND_MAX; i++) operand_mem[i] = '1;
     folder = "tests/cases/";
-    $readmemh({folder, "operands.hex"}, operand_mem);
-    $readmemh({folder, test_name, ".cmd.hex"}, cmd_mem);
-    $readmemh({folder, test_name, ".load.hex"}, load_mem);
-    $readmemh({folder, test_name, ".expect.hex"}, expect_mem);
+    if (test_name == "load_stream") begin
+      build_load_stream();
+    end else begin
+      $readmemh({folder, test_name, ".cmd.hex"}, cmd_mem);
+      $readmemh({folder, test_name, ".load.hex"}, load_mem);
+      $readmemh({folder, test_name, ".expect.hex"}, expect_mem);
+    end
 
     // segments and throughput windows
     segments = 0;
@@ -386,24 +495,21 @@
       $display("BENCH FAIL: %s.expect.hex is missing or has no end entry", test_name);
       $finish;
     end
-    if (operand_mem[0] == '1) begin
-      $display("BENCH FAIL: operands.hex is missing");
-      $finish;
-    end
-    $display("bench: test %s seed %0d, %0d segments, period %0.4f ns", test_name, seed, segments, shown_period);
+    $display("bench: test %s seed %0d, %0d segments", test_name, seed, segments);
+  endtask
 
-    // bench state
-    edge_count = 0;
-    errors = 0;
+  // STATE OF ONE TEST
+  task automatic clear_test_state();
+    test_first_error = errors;
     timed_outstanding = 0;
     ro_policy = RO_HIGH;
     op_gap_policy = GAP_NONE;
     load_gap_policy = GAP_NONE;
     ro_run_left = 0;
     ro_run_level = 1'b1;
-    last_accept_edge = 0;
-    last_progress_edge = 0;
-    last_row_edge = -10;
+    last_accept_edge = edge_count;
+    last_progress_edge = edge_count;
+    last_row_edge = edge_count - 10;
     lanes_seen = -1;
     done = 1'b0;
     done_edge = 0;
@@ -419,34 +525,87 @@
     judged_ld_edges = 0;
     judged_ro_edges = 0;
     timed_rows = 0;
+    staging_checked = 0;
+    read_turns_seen = 0;
+    loose_lows = 0;
+    refused_run_max = 0;
     e0_rows = 0;
-    sampled_reset_before = 1'b1;
-    ro_valid_before = 1'b0;
-    ro_ready_before = 1'b0;
-    ro_data_before = '0;
-    ro_tag_before = '0;
     for (int i = 0; i < 4; i++) window_edge[i] = -1;
+  endtask
 
-    // power-up reset with every valid high
-    rst_n = 1'b0;
-    power_up = 1'b1;
-    in_reset = 1'b1;
-    reset_e0 = 1;
-    op_valid = 1'b1;
-    op_cmd = '0;
-    op_col = '0;
-    op_row = '0;
-    op_col_pred = '0;
-    op_row_pred = '0;
-    ld_valid = 1'b1;
-    ld_data = '0;
-    ld_row = '0;
-    ro_ready = 1'b0;
-    scan_en = 1'b0;
-    scan_in = '0;
-    reset_en = int'(cmd_arg(0));
-    begin_segment(0);
-  end
+  // LOAD STREAM CASE
+  // Rows stream from the first access on, one an edge, behind a STATUS accepted at that access. The
+  // first LOAD is offered STREAM_FILL edges after it, so the queue is empty when it is accepted at
+  // the edge that takes the 64th row, and it issues at the next edge with that row still in the
+  // input register. With the staging full and LOADs running, a NOP holds LOAD STREAM_GAP_LOAD back
+  // by one edge. After half the rows the LOADs pause until the staging is full. Row STREAM_REFILL
+  // and those after it wait until the staging has drained, and then stream one an edge while their
+  // LOADs wait for rows in the SRAM, which release 1.3 holds back until 64 rows are staged. A STORE of the loaded
+  // row follows every LOAD: its row checks the data and pins the LOAD's issue edge. The expected rows
+  // follow the reference model, in which LOAD writes its row and STORE reads it back.
+  function automatic logic [63:0] case_entry(logic [15:0] arg, logic [11:0] flags, logic [23:0] command);
+    return {arg, flags, 12'd0, command};
+  endfunction
+
+  function automatic logic [535:0] expect_entry(logic [7:0] tag, logic [255:0] data);
+    return {7'd0, 1'b0, 8'd0, tag, data, {256{1'b1}}};
+  endfunction
+
+  task automatic build_load_stream();
+    int position = 0;
+    int refill_position = 0;
+    int row_out = 0;
+    logic [7:0] tag = 8'd0;
+    logic [255:0] data;
+    logic [4:0] index;
+    logic [11:0] flags;
+    logic [255:0] status_vector;
+
+    cmd_mem[position++] = case_entry(16'd1, 12'(1 << F_SEGMENT), 24'd0);
+    cmd_mem[position++] = case_entry({4'd0, 4'(GAP_NONE), 4'(GAP_NONE), 4'(RO_HIGH)}, 12'(1 << F_MODE), 24'd0);
+
+    // counters start at zero
+    tag++;
+    cmd_mem[position++] = case_entry(16'd0, 12'd0, {OP_STATUS, 5'd0, tag, 8'd0});
+    status_vector = '0;
+    status_vector[32*5 +: 32] = 32'd2;
+    status_vector[32*6 +: 32] = 32'(LANES);
+    status_vector[32*7 +: 32] = EXPECTED_BLOCK_ID;
+    expect_mem[row_out++] = expect_entry(tag, status_vector);
+
+    for (int n = 0; n < STREAM_ROWS; n++) begin
+      data = random256();
+      index = 5'(random32());
+      flags = '0;
+      if (n == 0 || n == STREAM_ROWS / 2) flags[F_DELAY] = 1'b1;
+      if (n == STREAM_GAP_LOAD) begin
+        cmd_mem[position++] = case_entry(16'd0, 12'd0, {OP_NOP, 21'(random32())});
+      end
+      if (n == STREAM_REFILL) refill_position = position;
+      if (n < STREAM_REFILL) begin
+        load_mem[n] = {RELEASE_NOW, 16'd0, 8'd0, 8'd0, 3'd0, index, data};
+      end else begin
+        load_mem[n] = {16'(refill_position), n == STREAM_REFILL ? 16'(STREAM_REFILL_DELAY) : 16'd0, 8'd0, 8'd0, 3'd0,
+                       index, data};
+      end
+      cmd_mem[position++] = case_entry(n == 0 ? 16'(STREAM_FILL) : 16'(STREAM_PAUSE), flags,
+                                       {OP_LOAD, 21'(random32())});
+      tag++;
+      cmd_mem[position++] = case_entry(16'd0, 12'd0, {OP_STORE, 5'(random32()), tag, 3'(random32()), index});
+      expect_mem[row_out++] = expect_entry(tag, data);
+    end
+
+    tag++;
+    cmd_mem[position++] = case_entry(16'd0, 12'd0, {OP_STATUS, 5'd0, tag, 8'd0});
+    status_vector[32*2 +: 32] = 32'(STREAM_ROWS);
+    status_vector[32*3 +: 32] = 32'(STREAM_ROWS);
+    status_vector[32*4 +: 32] = 32'd1;
+    expect_mem[row_out++] = expect_entry(tag, status_vector);
+
+    cmd_mem[position] = case_entry(16'd0, 12'(1 << F_END), 24'd0);
+    load_mem[STREAM_ROWS] = 312'(1) << 272;
+    expect_mem[row_out] = 536'(1) << 528;
+  endtask
 
   // REPORTING
   task automatic fail(string message);
@@ -468,6 +627,7 @@
     rows_accepted = 0;
     rows_received = 0;
     rows_sent = 0;
+    load_offer_edges = 0;
     loads_accepted = 0;
     resolved = 0;
     history_count = 0;
@@ -475,6 +635,10 @@
     history_next_accepted = 0;
     history_next_rows_sent = 0;
     row_shown = 0;
+    staging_known = 1'b0;
+    previous_judged = -1;
+    previous_low_below_rule = 1'b0;
+    refused_run = 0;
     expect_valid = 1'b0;
     timed_outstanding = 0;
     op_presenting = 1'b0;
@@ -732,6 +896,7 @@
     history_ld_ready[slot] = ld_ready;
     history_accepted[slot] = history_next_accepted;
     history_rows_sent[slot] = history_next_rows_sent;
+    history_ld_valid[slot] = ld_valid;
     history_count++;
   endtask
 
@@ -763,7 +928,9 @@
                          at, history_accepted[slot] - maybe, surely, maybe));
         end
       end
-      if (load_surely < LOAD_DEPTH) begin
+      if (read_turns) begin
+        judge_ld_ready(slot, at, load_surely, load_maybe);
+      end else if (load_surely < LOAD_DEPTH) begin
         judged_ld_edges++;
         if (history_ld_ready[slot] !== 1'b1) begin
           fail($sformatf("ld_ready low after edge %0d with %0d of %0d load rows staged",
@@ -779,6 +946,121 @@
     end
   endtask
 
+  // LOAD STAGING AND THE READ TURNS
+  function automatic int loads_issued(int at, int count, logic surely);
+    return loads_among(issued_by(at, count, surely));
+  endfunction
+
+  // A read turn needs a LOAD that took the head row, at that edge or up to three edges before, while
+  // a newer row was already past the input register.
+  function automatic logic read_turn_possible(int at, int count);
+    int first = issued_by(at - 4, count, 1'b1);
+    int last = issued_by(at, count, 1'b0);
+    int number;
+    for (int position = first; position < last; position++) begin
+      number = cmd_load_number[position];
+      if (number >= 0 && number + 1 < rows_sent && load_edge[number + 1] <= at - 2) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Where the LOADs issued by this edge and the one before are decided, the staging is stepped through
+  // the edge and ld_ready is judged exactly. Elsewhere a low below the 64-row rule is only checked to
+  // be a single edge at which a read turn is possible. The replay starts again once the staging holds
+  // nothing behind the input register.
+  task automatic judge_ld_ready(int slot, int at, int load_surely, int load_maybe);
+    int count = history_accepted[slot];
+    int sent = history_rows_sent[slot];
+    logic ready = history_ld_ready[slot];
+    logic taken = sent > 0 && load_edge[sent-1] == at;
+    logic decided = loads_issued(at, count, 1'b1) == loads_issued(at, count, 1'b0);
+    logic turn = 1'b0;
+    logic low_below_rule = ready === 1'b0 && load_surely < LOAD_DEPTH;
+    logic refused = history_ld_valid[slot] && ready !== 1'b1;
+    logic expected;
+    int stored_before = staging_stored;
+    string verdict;
+    logic pop;
+    logic head_free;
+    logic read_start;
+    logic to_head;
+
+    if (staging_known && decided && previous_judged == at - 1 &&
+        loads_issued(at - 1, count, 1'b1) == loads_issued(at - 1, count, 1'b0)) begin
+      pop = loads_issued(at, count, 1'b1) != loads_issued(at - 1, count, 1'b1);
+      if (pop && !staging_head) begin
+        fail($sformatf("a LOAD issued at edge %0d before its row reached the head register", at));
+        staging_known = 1'b0;
+      end else begin
+        head_free = !staging_head || pop;
+        turn = head_free && staging_stored > 0 && !staging_reading && !staging_turn &&
+               (staging_ready || !staging_input);
+        read_start = !staging_input && head_free && staging_stored > 0 && !staging_reading;
+        to_head = staging_input && head_free && staging_stored == 0 && !staging_reading;
+        staging_stored += int'(staging_input && !to_head) - int'(read_start);
+        staging_head = (staging_head && !pop) || staging_reading || to_head;
+        staging_reading = read_start;
+        staging_input = taken;
+        staging_turn = turn;
+        if (int'(staging_input) + int'(staging_head) + staging_stored + int'(staging_reading) != load_surely) begin
+          fail($sformatf("bench error: the staging replay holds %0d load rows after edge %0d, the ports give %0d",
+                         int'(staging_input) + int'(staging_head) + staging_stored + int'(staging_reading),
+                         at, load_surely));
+          staging_known = 1'b0;
+        end
+      end
+    end else if (decided && load_surely == int'(taken)) begin
+      staging_known = 1'b1;
+      staging_input = taken;
+      staging_head = 1'b0;
+      staging_stored = 0;
+      staging_reading = 1'b0;
+      staging_turn = 1'b0;
+      staging_ready = 1'b1;
+    end else begin
+      staging_known = 1'b0;
+    end
+
+    if (staging_known) begin
+      judged_ld_edges++;
+      staging_checked++;
+      if (turn) read_turns_seen++;
+      expected = load_surely < LOAD_DEPTH && !turn;
+      staging_ready = expected;
+      verdict = turn ? "a read turn" : "no read turn";
+      if (ready !== expected) begin
+        fail($sformatf("ld_ready %b after edge %0d, expected %b: %0d of %0d load rows staged, %0d in the SRAM before it, %s",
+                       ready, at, expected, load_surely, LOAD_DEPTH, stored_before, verdict));
+      end
+    end else if (load_maybe >= LOAD_DEPTH) begin
+      judged_ld_edges++;
+      if (ready !== 1'b0) begin
+        fail($sformatf("ld_ready high after edge %0d with %0d load rows staged", at, load_maybe));
+      end
+    end else if (load_surely < LOAD_DEPTH) begin
+      if (!read_turn_possible(at, count)) begin
+        judged_ld_edges++;
+        if (ready !== 1'b1) begin
+          fail($sformatf("ld_ready low after edge %0d with %0d of %0d load rows staged and no read turn possible",
+                         at, load_surely, LOAD_DEPTH));
+        end
+      end else if (low_below_rule) begin
+        loose_lows++;
+        if (previous_low_below_rule && previous_judged == at - 1) begin
+          fail($sformatf("ld_ready low after edges %0d and %0d with fewer than %0d load rows staged",
+                         at - 1, at, LOAD_DEPTH));
+        end
+      end
+    end
+
+    // rows offered and refused while surely fewer than 64 are held
+    if (previous_judged != at - 1) refused_run = 0;
+    refused_run = refused && load_surely < LOAD_DEPTH ? refused_run + 1 : 0;
+    if (refused_run > refused_run_max) refused_run_max = refused_run;
+
+    previous_low_below_rule = low_below_rule;
+    previous_judged = at;
+  endtask
 
   // EVERY EDGE
   always @(posedge clk) begin
@@ -974,6 +1256,7 @@
     end
 
     // LOAD TRANSFER
+    if (load_presenting && !in_reset) load_offer_edges++;
     if (load_transfer && !in_reset) begin
       if (!load_presenting) begin
         fail("a load transfer that the bench did not offer");
@@ -1146,12 +1429,170 @@
     end
 
     if (done && edge_count >= done_edge + DRAIN_EDGES) begin
-      finish_run();
+      finish_test();
+      if (then_name != "") begin
+        start_next_test();
+      end else begin
+        finish_run();
+      end
     end
   end
 
+  // LOAD STREAM PHASES
+  function automatic int load_issue_edge(int number);
+    for (int position = 0; position < resolved; position++) begin
+      if (cmd_load_number[position] == number) begin
+        return cmd_issue_low[position] == cmd_issue_high[position] ? cmd_issue_low[position] : -1;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic int rows_taken_by(int at);
+    int count = 0;
+    while (count < rows_sent && load_edge[count] <= at) count++;
+    return count;
+  endfunction
+
+  // Settled, the port takes a row and a LOAD issues at least every two edges, between the issue
+  // edges of LOADs first and last. Under release 1.3 the runs are only reported.
+  task automatic check_stream_phase(string phase, int first, int last);
+    int start = load_issue_edge(first);
+    int stop = load_issue_edge(last);
+    int previous;
+    int issue;
+    int load_idle_max = 0;
+    int load_idle_at = start;
+    int row_idle_max = 0;
+    int row_idle_at = start;
+
+    if (start < 0 || stop < 0 || last >= loads_accepted) begin
+      fail($sformatf("%s: the issue edges of LOADs %0d and %0d are not pinned, so its rates can't be judged",
+                     phase, first, last));
+      return;
+    end
+    if (rows_sent == 0 || load_edge[rows_sent-1] <= stop) begin
+      fail($sformatf("bench error: %s: the load stream ended by edge %0d, inside the phase", phase, stop));
+      return;
+    end
+
+    previous = start;
+    for (int number = first + 1; number <= last; number++) begin
+      issue = load_issue_edge(number);
+      if (issue < 0) begin
+        fail($sformatf("%s: the issue edge of LOAD %0d is not pinned, so its rates can't be judged", phase, number));
+        return;
+      end
+      if (issue - previous - 1 > load_idle_max) begin
+        load_idle_max = issue - previous - 1;
+        load_idle_at = previous;
+      end
+      previous = issue;
+    end
+
+    previous = start - 1;
+    for (int row = rows_taken_by(start - 1); row < rows_sent && load_edge[row] <= stop; row++) begin
+      if (load_edge[row] - previous - 1 > row_idle_max) begin
+        row_idle_max = load_edge[row] - previous - 1;
+        row_idle_at = previous;
+      end
+      previous = load_edge[row];
+    end
+    if (stop - previous > row_idle_max) begin
+      row_idle_max = stop - previous;
+      row_idle_at = previous;
+    end
+
+    $display("bench: %s, LOADs %0d to %0d at edges %0d to %0d, at most %0d edges running without a LOAD and %0d without a row",
+             phase, first, last, start, stop, load_idle_max, row_idle_max);
+    if (read_turns && load_idle_max > 1) begin
+      fail($sformatf("%s: no LOAD issued for %0d edges running after edge %0d", phase, load_idle_max, load_idle_at));
+    end
+    if (read_turns && row_idle_max > 1) begin
+      fail($sformatf("%s: the load port took no row for %0d edges running after edge %0d", phase, row_idle_max, row_idle_at));
+    end
+  endtask
+
+  // The first LOAD must issue at the edge after the 64th row's transfer, and the LOADs around the NOP
+  // two and then three edges apart, or the phases miss the case they are built for.
+  task automatic load_stream_phases();
+    int first_issue = load_issue_edge(0);
+    int full_edge = rows_sent >= LOAD_DEPTH ? load_edge[LOAD_DEPTH-1] : -1;
+    int before_gap = load_issue_edge(STREAM_GAP_LOAD - 2);
+    int last_before = load_issue_edge(STREAM_GAP_LOAD - 1);
+    int after_gap = load_issue_edge(STREAM_GAP_LOAD);
+
+    $display("bench: phase 1, the 64th row taken at edge %0d and the first LOAD issued at edge %0d",
+             full_edge, first_issue);
+    if (first_issue < 0 || first_issue != full_edge + 1) begin
+      fail($sformatf("bench error: phase 1: the first LOAD issued at edge %0d, not the edge after the 64th row (edge %0d)",
+                     first_issue, full_edge));
+    end
+    check_stream_phase("phase 1", STREAM_SETTLE, STREAM_GAP_LOAD - 1);
+
+    $display("bench: phase 2, LOADs %0d to %0d issued at edges %0d, %0d and %0d, with %0d rows held after the NOP",
+             STREAM_GAP_LOAD - 2, STREAM_GAP_LOAD, before_gap, last_before, after_gap,
+             rows_taken_by(last_before + 2) - STREAM_GAP_LOAD);
+    if (read_turns && (last_before - before_gap != 2 || after_gap - last_before != 3)) begin
+      fail($sformatf("bench error: phase 2: LOADs %0d to %0d issued at edges %0d, %0d and %0d, not two and then three edges apart",
+                     STREAM_GAP_LOAD - 2, STREAM_GAP_LOAD, before_gap, last_before, after_gap));
+    end
+    check_stream_phase("phase 2", STREAM_GAP_LOAD + STREAM_SETTLE, STREAM_ROWS / 2 - 1);
+  endtask
+
+  // LOAD STREAM FIGURES
+  // A LOAD's wait is its issue edge less the earliest edge that the other issue rules allow: one edge
+  // after its acceptance and one after the last phase of the command ahead. Counted are the LOADs
+  // whose row was transferred at least two edges before that edge, and whose own issue edge and that
+  // of the command ahead the rows out have pinned. Every LOAD must be pinned, and only the one at
+  // STREAM_REFILL waits for its row.
+  // The row rate divides the rows taken by the edges at which a row was offered (ld_valid high), so the
+  // pause before the held-back rows is left out and both releases are measured on the same offers.
+  task automatic load_stream_figures();
+    int wait_max = 0;
+    int measured = 0;
+    int pinned = 0;
+    int due;
+    int number;
+    real rate;
+
+    for (int position = 0; position < resolved; position++) begin
+      number = cmd_load_number[position];
+      if (number < 0 || cmd_issue_low[position] != cmd_issue_high[position]) continue;
+      if (position > 0 && cmd_issue_low[position-1] != cmd_issue_high[position-1]) continue;
+      pinned++;
+      due = cmd_accept_edge[position] + 1;
+      if (position > 0 && cmd_issue_low[position-1] + cmd_phases[position-1] > due) begin
+        due = cmd_issue_low[position-1] + cmd_phases[position-1];
+      end
+      if (load_edge[number] + 2 > due) continue;
+      measured++;
+      if (cmd_issue_low[position] - due > wait_max) wait_max = cmd_issue_low[position] - due;
+    end
+    rate = load_offer_edges > 0 ? real'(rows_sent) / real'(load_offer_edges) : 0.0;
+
+    $display("bench: %0d of %0d LOADs waited on a staged row with pinned issue edges, %0d rows in %0d offered edges",
+             measured, loads_accepted, rows_sent, load_offer_edges);
+    $display("bench: longest run of rows refused with fewer than %0d held, %0d edges", LOAD_DEPTH, refused_run_max);
+    $display("FIGURE load_wait_max %0d", wait_max);
+    $display("FIGURE load_rows_per_cycle %0.2f", rate);
+    load_stream_phases();
+    if (read_turns) begin
+      if (pinned != loads_accepted) begin
+        fail($sformatf("only %0d of %0d LOADs had pinned issue edges", pinned, loads_accepted));
+      end
+      if (wait_max > LOAD_WAIT_LIMIT) begin
+        fail($sformatf("a LOAD with its row staged waited %0d edges, more than %0d", wait_max, LOAD_WAIT_LIMIT));
+      end
+      if (refused_run_max > 1) begin
+        fail($sformatf("the load port took no row for %0d edges running with fewer than %0d rows held",
+                       refused_run_max, LOAD_DEPTH));
+      end
+    end
+  endtask
+
   // RESULTS
-  task automatic finish_run();
+  task automatic finish_test();
     judge_handshakes(1'b1);
     if (op_ready !== 1'b1) begin
       fail("op_ready low with the queue drained");
@@ -1184,8 +1625,39 @@
     $display("bench: %0d resets, %0d of one edge, with %0d operand and %0d load transfers at En+5",
              resets_done, one_edge_resets, first_op_transfers, first_load_transfers);
     $display("bench: %0d LOADs issued later than their row allowed, by %0d edges in all", late_loads, late_load_edges);
-    $display("FIGURE cycles %0d", edge_count);
+    if (read_turns) begin
+      $display("bench: ld_ready by release 1.4, %0d edges judged on the replayed staging with %0d read turns, %0d lows only possible",
+               staging_checked, read_turns_seen, loose_lows);
+    end
+    if (test_name == "load_stream") begin
+      load_stream_figures();
+    end
     $display("bench: %0d segments, %0d rows checked in the last, %0d edges", segment + 1, rows_received, edge_count);
+    $display("bench: test %s ended with %0d errors", test_name, errors - test_first_error);
+  endtask
+
+  // SECOND TEST OF THE RUN
+  // The block is idle and drained here. A reset of the minimum length starts the next test, with every
+  // valid held high and ro_ready high, so that a transfer accepted in reset or a row taken at E0 fails.
+  task automatic start_next_test();
+    e0_expect_ptr = 0;
+    e0_segment = 0;
+    e0_outstanding = 0;
+    test_name = then_name;
+    then_name = "";
+    load_case();
+    clear_test_state();
+    ro_ready <= 1'b1;
+    start_reset(RESET_MIN_EDGES);
+    begin_segment(0);
+    drive_op_junk(1'b1);
+    op_cmd <= {1'(random32()) ? OP_STORE : OP_STATUS, 21'(random32())};
+    drive_load_junk(1'b1);
+  endtask
+
+  task automatic finish_run();
+    // the whole run's edges, both tests and the reset between them where there are two
+    $display("FIGURE cycles %0d", edge_count);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
