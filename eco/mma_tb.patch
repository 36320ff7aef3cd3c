--- a/tb/mma_tb.sv
+++ b/tb/mma_tb.sv
@@ -32,6 +32,9 @@
   localparam int RO_STALLS = 2;
   localparam int RO_MOSTLY = 3;
   localparam int RO_HOLD = 4;
+  localparam int RO_TOGGLE = 5;
+  localparam int RO_ONE_IN_6 = 6;
+  localparam int RO_ONE_IN_16 = 7;
   localparam int GAP_NONE = 0;
   localparam int GAP_SHORT = 1;
   localparam int GAP_LONG = 2;
@@ -58,6 +61,9 @@
   localparam int STREAM_REFILL = 300;        // load_stream row held until its LOAD is accepted
   localparam int STREAM_REFILL_DELAY = 16;   // and this many edges more, so the staging drains
   localparam int LOAD_WAIT_LIMIT = 3;
+  localparam int ARRIVAL_EDGE = ISSUE_TO_ROW - 1; // issue edge to the edge that puts the row in the store staging
+  localparam int PACE_LAG = 2;               // a row held after edge e-2 may hold back an issue at edge e
+  localparam int OPERAND_COUNT = 2048;       // operands.hex entries the store_stream MOPAs draw from
   localparam logic [31:0] EXPECTED_BLOCK_ID = 32'h4D4D_4131;
 
   // CLOCK
@@ -211,6 +217,10 @@
   int load_gap_left;
   int ro_run_left;
   logic ro_run_level;
+  int ro_shift;                              // edge offset of the periodic ro_ready lows
+  int ro_low_left;                           // edges of ro_ready still held low by the case
+  logic ro_forced_low;
+  int ro_low_span [CMD_MAX];                 // ro_ready low for this many edges after the command's transfer
 
   logic in_reset;
   logic power_up;
@@ -250,6 +260,8 @@
   int cmd_loads_before [CMD_MAX];
   int cmd_issue_low [CMD_MAX];
   int cmd_issue_high [CMD_MAX];
+  logic cmd_paced [CMD_MAX];                 // a held store row may delay the issue by one edge
+  int settle_ptr;                            // first command whose pacing allowance is not yet settled
   int load_edge [LOAD_MAX];                  // transfer edge of each load row since reset
   int row_edge [EXPECT_MAX];                 // transfer edge of each row out since reset
   int loads_accepted;
@@ -293,6 +305,21 @@
   int refused_run;
   int refused_run_max;
 
+  // store staging as the ports show it
+  int held_most [HISTORY];                   // rows held after an edge, with every issue at its earliest edge
+  int held_least [HISTORY];                  // and at its latest
+  int held_edge;                             // last edge recorded
+  int store_wait_run;
+  int store_wait_max;
+  int store_wait_sure_run;
+  int store_wait_sure_max;
+  int held_edges;
+  int held_ready_edges;
+  int held_rows_out;
+  int held_issues;
+  int periodic_edges [4];                    // edges with a row held, by pattern and offset
+  int periodic_rows [4];
+
   // row taken at E0 of a reset in mid-traffic
   int e0_expect_ptr;
   int e0_segment;
@@ -366,6 +393,7 @@
     ro_ready_before = 1'b0;
     ro_data_before = '0;
     ro_tag_before = '0;
+    held_edge = -1;
     load_case();
     clear_test_state();
 
@@ -393,7 +421,7 @@
   // CASE FILES
   function automatic logic case_exists(string name);
     int file;
-    if (name == "load_stream") return 1'b1;
+    if (name == "load_stream" || name == "store_stream") return 1'b1;
     if (name == "") return 1'b0;
     file = $fopen({"tests/cases/", name, ".cmd.hex"}, "r");
     if (file == 0) return 1'b0;
@@ -418,9 +446,12 @@
     for (int i = 0; i < CMD_MAX; i++) cmd_mem[i] = '0;
     for (int i = 0; i < LOAD_MAX; i++) load_mem[i] = '0;
     for (int i = 0; i < EXPECT_MAX; i++) expect_mem[i] = '0;
+    for (int i = 0; i < CMD_MAX; i++) ro_low_span[i] = 0;
     folder = "tests/cases/";
     if (test_name == "load_stream") begin
       build_load_stream();
+    end else if (test_name == "store_stream") begin
+      build_store_stream();
     end else begin
       $readmemh({folder, test_name, ".cmd.hex"}, cmd_mem);
       $readmemh({folder, test_name, ".load.hex"}, load_mem);
@@ -507,6 +538,21 @@
     load_gap_policy = GAP_NONE;
     ro_run_left = 0;
     ro_run_level = 1'b1;
+    ro_low_left = 0;
+    store_wait_run = 0;
+    store_wait_max = 0;
+    store_wait_sure_run = 0;
+    store_wait_sure_max = 0;
+    held_edges = 0;
+    held_ready_edges = 0;
+    held_rows_out = 0;
+    held_issues = 0;
+    ro_shift = 0;
+    ro_forced_low = 1'b0;
+    for (int i = 0; i < 4; i++) begin
+      periodic_edges[i] = 0;
+      periodic_rows[i] = 0;
+    end
     last_accept_edge = edge_count;
     last_progress_edge = edge_count;
     last_row_edge = edge_count - 10;
@@ -607,6 +653,145 @@
     expect_mem[row_out] = 536'(1) << 528;
   endtask
 
+  // STORE STREAM CASE
+  // Sixteen LOADs fill rows 2 and 3 of every four, which no MOPA or ZERO of the case writes, and
+  // every STORE reads one of them back. The first stream holds one row early in 100 STOREs one an
+  // edge, long enough for release 2.0 to fill all 64 slots behind it. Then come single-edge drops,
+  // two of them adjacent, lows of 20 and 100 edges, ro_ready toggling at every edge, row commands
+  // spaced by MOPAs, ZEROs, NOPs and STATUSes, STOREs alternating with INT16 MOPAs (rows three edges
+  // apart), and last 40 STOREs one an edge into an empty staging, which must leave one an edge. After
+  // the toggling, ro_ready is low for 20 edges and then one edge in every 6, and again with one in
+  // every 16, each pattern once on even and once on odd edges.
+  int build_position;
+  int build_rows;
+  logic [7:0] build_tag;
+  int build_counts [5];                      // MOPA, ZERO, LOAD, STORE and STATUS commands so far
+  logic [255:0] build_za [32];               // ZA rows as the LOADs leave them
+
+  task automatic add_command(logic [23:0] command, logic [11:0] flags, int operand, int low_span);
+    cmd_mem[build_position] = {16'd0, flags, 12'(operand), command};
+    ro_low_span[build_position] = low_span;
+    build_position++;
+  endtask
+
+  task automatic add_mode(int policy, int shift = 0);
+    cmd_mem[build_position++] = case_entry({4'(shift), 4'(GAP_NONE), 4'(GAP_NONE), 4'(policy)}, 12'(1 << F_MODE), 24'd0);
+  endtask
+
+  task automatic add_store(int low_span, logic [11:0] flags);
+    logic [4:0] index = {3'(random32()), 1'b1, 1'(random32())};
+    build_tag++;
+    add_command({OP_STORE, 5'(random32()), build_tag, 3'(random32()), index}, flags, 0, low_span);
+    expect_mem[build_rows++] = expect_entry(build_tag, build_za[index]);
+    build_counts[3]++;
+  endtask
+
+  task automatic add_status(int low_span);
+    logic [255:0] status_vector = '0;
+    for (int w = 0; w < 5; w++) status_vector[32*w +: 32] = 32'(build_counts[w]);
+    status_vector[32*5 +: 32] = 32'd2;
+    status_vector[32*6 +: 32] = 32'(LANES);
+    status_vector[32*7 +: 32] = EXPECTED_BLOCK_ID;
+    build_tag++;
+    add_command({OP_STATUS, 5'(random32()), build_tag, 8'(random32())}, '0, 0, low_span);
+    expect_mem[build_rows++] = expect_entry(build_tag, status_vector);
+    build_counts[4]++;
+  endtask
+
+  // INT8 MOPA into ZA0.S, INT16 MOPA into ZA1.D, ZERO of ZA0.D and ZA1.D, or NOP
+  task automatic add_filler(int kind);
+    logic [23:0] command = {OP_NOP, 21'(random32())};
+    case (kind)
+      0: begin
+        command = {OP_MOPA, 21'(random32())};
+        command[MOPA_SIZE_BIT] = 1'b0;
+        command[1:0] = 2'd0;
+        build_counts[0]++;
+      end
+      1: begin
+        command = {OP_MOPA, 21'(random32())};
+        command[MOPA_SIZE_BIT] = 1'b1;
+        command[2:0] = 3'd1;
+        build_counts[0]++;
+      end
+      2: begin
+        command = {OP_ZERO, 13'(random32()), 6'd0, 2'(1 + random_below(3))};
+        build_counts[1]++;
+      end
+      default: ;
+    endcase
+    add_command(command, '0, random_below(OPERAND_COUNT), 0);
+  endtask
+
+  task automatic build_store_stream();
+    logic [4:0] index;
+    logic [255:0] data;
+
+    build_position = 0;
+    build_rows = 0;
+    build_tag = 8'd0;
+    for (int i = 0; i < 5; i++) build_counts[i] = 0;
+    for (int i = 0; i < 32; i++) build_za[i] = '0;
+
+    cmd_mem[build_position++] = case_entry(16'd1, 12'(1 << F_SEGMENT), 24'd0);
+    add_mode(RO_HIGH);
+
+    // stored rows
+    for (int n = 0; n < 16; n++) begin
+      index = {3'(n / 2), 1'b1, 1'(n)};
+      data = random256();
+      build_za[index] = data;
+      load_mem[n] = {RELEASE_NOW, 16'd0, 8'd0, 8'd0, 3'd0, index, data};
+      add_command({OP_LOAD, 21'(random32())}, '0, 0, 0);
+      build_counts[2]++;
+    end
+    load_mem[16] = 312'(1) << 272;
+    add_status(0);
+
+    // one held row
+    for (int n = 0; n < 100; n++) add_store(n == 12 ? 1 : 0, '0);
+
+    // single-edge drops
+    for (int n = 0; n < 60; n++) add_store(n == 5 || n == 20 || n == 21 || n == 40 ? 1 : 0, '0);
+
+    // long lows
+    for (int n = 0; n < 40; n++) add_store(n == 5 ? 20 : 0, '0);
+    for (int n = 0; n < 60; n++) add_store(n == 5 ? 100 : 0, '0);
+
+    // ro_ready toggling
+    add_mode(RO_TOGGLE);
+    for (int n = 0; n < 80; n++) add_store(0, '0);
+
+    // periodic ro_ready lows at both offsets against the pacing toggle
+    for (int pattern = 0; pattern < 4; pattern++) begin
+      add_mode(pattern < 2 ? RO_ONE_IN_6 : RO_ONE_IN_16, pattern % 2);
+      for (int n = 0; n < 120; n++) add_store(n == 0 ? 20 : 0, '0);
+    end
+    add_mode(RO_HIGH);
+
+    // row commands spaced by other commands
+    for (int n = 0; n < 240; n++) begin
+      int low_span = n == 120 ? 30 : n % 12 == 0 ? 1 : 0;
+      if (random_below(8) == 0) add_status(low_span);
+      else add_store(low_span, '0);
+      for (int k = random_below(3); k > 0; k--) add_filler(random_below(4));
+    end
+
+    // rows three edges apart
+    for (int n = 0; n < 40; n++) begin
+      add_store(n == 2 ? 1 : 0, '0);
+      add_filler(1);
+    end
+
+    // empty staging, one row an edge
+    add_store(0, 12'(1 << F_IDLE));
+    for (int n = 1; n < 40; n++) add_store(0, 12'(1 << F_CONSEC));
+    add_status(0);
+
+    cmd_mem[build_position] = case_entry(16'd0, 12'(1 << F_END), 24'd0);
+    expect_mem[build_rows] = 536'(1) << 528;
+  endtask
+
   // REPORTING
   task automatic fail(string message);
     errors++;
@@ -647,6 +832,7 @@
     prompt_edge = -1;
     op_gap_left = 0;
     load_gap_left = 0;
+    settle_ptr = 0;
     cut_armed = 1'b0;
     cut_delay = -1;
     cut_aim_row = 1'b0;
@@ -710,8 +896,16 @@
   endfunction
 
   function automatic logic draw_ro_ready();
+    ro_forced_low = ro_low_left > 0;
+    if (ro_low_left > 0) begin
+      ro_low_left--;
+      return 1'b0;
+    end
     case (ro_policy)
       RO_HIGH: return 1'b1;
+      RO_TOGGLE: return !ro_ready;
+      RO_ONE_IN_6: return (edge_count + ro_shift) % 6 != 0;
+      RO_ONE_IN_16: return (edge_count + ro_shift) % 16 != 0;
       RO_RANDOM: return 1'(random32());
       RO_MOSTLY: return random_below(10) != 0;
       RO_HOLD: begin
@@ -740,8 +934,22 @@
   // ahead. A LOAD issues no earlier than the edge after its row arrives, and how much later the load
   // staging lets it go is not part of the contract, so its issue edge is open above. A STORE or STATUS
   // whose slot was still held when it was accepted issues no earlier than the edge after the row 64
-  // places ahead leaves on row out, and is open above too. Every other issue edge follows exactly from
-  // the one ahead. A row first shown pins its own issue edge and, through the rules, those around it.
+  // places ahead leaves on row out, and is open above too. A STORE or STATUS paced by the store
+  // staging issues one edge later. Every other issue edge follows exactly from the one ahead. A row
+  // first shown pins its own issue edge and, through the rules, those around it.
+  //
+  // The pacing flag is registered, so a STORE or STATUS that the rules above put at edge e may issue
+  // at e+1 only when a row may have been held after edge e-2, in the cycle before the one that e ends.
+  // The toggle is not seen at the ports, so the extra edge is allowed there, not required, and release
+  // 2.0, which has no pacing, passes the same checks.
+  function automatic logic staging_may_hold(int first, int last);
+    if (last > held_edge || held_edge - first >= HISTORY) return 1'b1;
+    for (int at = first; at <= last; at++) begin
+      if (at >= 0 && held_most[at % HISTORY] > 0) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   function automatic int wait_floor(int position);
     int floor = 0;
     if (cmd_load_number[position] >= 0) begin
@@ -776,6 +984,11 @@
     if (floor > low) low = floor;
     if (floor > high) high = floor;
     if (wait_open(position)) high = OPEN_EDGE;
+    cmd_paced[position] = 1'b0;
+    if (cmd_row_number[position] >= 0 && high < OPEN_EDGE && staging_may_hold(low - PACE_LAG, high - PACE_LAG)) begin
+      cmd_paced[position] = 1'b1;
+      high++;
+    end
     // bounds narrowed earlier stay narrowed
     if (position < resolved) begin
       if (cmd_issue_low[position] > low) low = cmd_issue_low[position];
@@ -785,6 +998,21 @@
     cmd_issue_high[position] = high;
   endtask
 
+  // Once the edges that could pace it are recorded, a STORE or STATUS that no held row can have paced
+  // loses its extra edge, and the commands behind it follow.
+  task automatic settle_pacing();
+    while (settle_ptr < resolved) begin
+      if (cmd_issue_high[settle_ptr] >= OPEN_EDGE || cmd_issue_high[settle_ptr] - 1 - PACE_LAG > held_edge) break;
+      if (cmd_paced[settle_ptr]) begin
+        bound_issue(settle_ptr);
+        if (!cmd_paced[settle_ptr]) begin
+          for (int k = settle_ptr + 1; k < resolved; k++) bound_issue(k);
+        end
+      end
+      settle_ptr++;
+    end
+  endtask
+
   task automatic resolve_issues();
     while (resolved < accepted) begin
       if (cmd_load_number[resolved] >= rows_sent) break;
@@ -811,6 +1039,12 @@
     return low;
   endfunction
 
+  // a STORE or STATUS at an edge that the pacing may have put there instead of the edge before
+  function automatic logic maybe_paced(int position);
+    int unpaced = cmd_issue_low[position] - 1;
+    return cmd_row_number[position] >= 0 && staging_may_hold(unpaced - PACE_LAG, unpaced - PACE_LAG);
+  endfunction
+
   // a row first shown at an edge gives its STORE or STATUS issue edge, unless a row ahead held it back
   task automatic row_first_shown(int row, int shown);
     int position = row_accept_index[row];
@@ -835,7 +1069,7 @@
     // was set by the command ahead
     for (int k = position; k > 0; k--) begin
       exact = cmd_issue_low[k] == cmd_issue_high[k] && cmd_issue_low[k] > cmd_accept_edge[k] + 1 &&
-              !wait_open(k) && cmd_issue_low[k] > wait_floor(k);
+              !wait_open(k) && !maybe_paced(k) && cmd_issue_low[k] > wait_floor(k);
       if (exact && cmd_issue_low[k-1] != cmd_issue_low[k] - cmd_phases[k-1]) begin
         cmd_issue_low[k-1] = cmd_issue_low[k] - cmd_phases[k-1];
         cmd_issue_high[k-1] = cmd_issue_low[k-1];
@@ -1062,6 +1296,67 @@
     previous_judged = at;
   endtask
 
+  // STORE STAGING AT THE PORTS
+  // A row is written into the store staging at the seventh edge after its issue edge, to the row-out
+  // registers or the SRAM. A row is held after an edge when it has reached the staging, has not been
+  // transferred, and is not the row in the row-out registers, which is when the SRAM holds it or it is
+  // landing from a read. Issue edges are known as bounds, so the count is taken with every issue at its
+  // earliest edge (the most held) and at its latest (the least).
+  task automatic record_store_staging();
+    int at = edge_count - 1;
+    int most = 0;
+    int least = 0;
+    int position;
+    for (int row = rows_received; row < rows_accepted; row++) begin
+      position = row_accept_index[row];
+      if (position >= resolved || cmd_issue_low[position] + ARRIVAL_EDGE > at) break;
+      most++;
+      if (cmd_issue_high[position] < OPEN_EDGE && cmd_issue_high[position] + ARRIVAL_EDGE <= at) least++;
+    end
+    most -= int'(ro_valid === 1'b1);
+    least -= int'(ro_valid === 1'b1);
+    held_most[at % HISTORY] = most > 0 ? most : 0;
+    held_least[at % HISTORY] = least > 0 ? least : 0;
+    held_edge = at;
+  endtask
+
+  // An edge waits when ro_ready is high and ro_valid low with a row held in the cycle before it. The
+  // figures take the most held, so a wait is never missed.
+  task automatic measure_store_wait();
+    int at = edge_count - 1;
+    logic waiting = ro_valid !== 1'b1 && ro_ready === 1'b1;
+    logic held = held_most[at % HISTORY] > 0;
+    logic surely_held = held_least[at % HISTORY] > 0;
+    int position;
+    int pattern;
+
+    store_wait_run = waiting && held ? store_wait_run + 1 : 0;
+    store_wait_sure_run = waiting && surely_held ? store_wait_sure_run + 1 : 0;
+    if (store_wait_run > store_wait_max) store_wait_max = store_wait_run;
+    if (store_wait_sure_run > store_wait_sure_max) store_wait_sure_max = store_wait_sure_run;
+    if (held && !ro_forced_low && (ro_policy == RO_ONE_IN_6 || ro_policy == RO_ONE_IN_16)) begin
+      pattern = 2 * int'(ro_policy == RO_ONE_IN_16) + ro_shift % 2;
+      periodic_edges[pattern]++;
+      if (ro_valid === 1'b1 && ro_ready === 1'b1) periodic_rows[pattern]++;
+    end
+    if (held) begin
+      held_edges++;
+      if (ro_ready === 1'b1) begin
+        held_ready_edges++;
+        if (ro_valid === 1'b1) held_rows_out++;
+      end
+    end
+
+    // STOREs and STATUSes issued at this edge, by their earliest issue edges
+    if (at >= 1 && held_most[(at - 1) % HISTORY] > 0) begin
+      for (int row = rows_received; row < rows_accepted; row++) begin
+        position = row_accept_index[row];
+        if (position >= resolved || cmd_issue_low[position] > edge_count) break;
+        if (cmd_issue_low[position] == edge_count) held_issues++;
+      end
+    end
+  endtask
+
   // EVERY EDGE
   always @(posedge clk) begin
     logic op_transfer;
@@ -1083,6 +1378,9 @@
     load_transfer = rst_n && ld_valid && ld_ready;
     ro_transfer = rst_n && ro_valid && ro_ready;
 
+    record_store_staging();
+    if (test_name == "store_stream" && !in_reset) measure_store_wait();
+
     // RESET WINDOW
     if (edge_count > reset_e0 && edge_count <= reset_en + RESET_TO_READY + 1) begin
       if (edge_count <= reset_en + RESET_TO_READY) begin
@@ -1249,6 +1547,7 @@
         end
         accepted++;
         cmd_ptr = op_position + 1;
+        if (ro_low_span[op_position] > 0) ro_low_left = ro_low_span[op_position];
       end
       op_presenting = 1'b0;
       last_accept_edge = edge_count;
@@ -1271,6 +1570,7 @@
 
     if (!in_reset) begin
       resolve_issues();
+      settle_pacing();
       predict_row_valid();
       history_next_accepted = accepted;
       history_next_rows_sent = rows_sent;
@@ -1355,6 +1655,7 @@
         while (has_flag(cmd_ptr, F_MODE)) begin
           arg = cmd_arg(cmd_ptr);
           ro_policy = int'(arg[3:0]);
+          ro_shift = int'(arg[15:12]);
           op_gap_policy = int'(arg[7:4]);
           load_gap_policy = int'(arg[11:8]);
           cmd_ptr++;
@@ -1591,6 +1892,38 @@
     end
   endtask
 
+  // STORE STREAM FIGURES
+  // The rows-out rate is the rows transferred at edges with ro_ready high and a row held, over those
+  // edges. +store_wait_limit=N fails the run on a longer wait.
+  task automatic store_stream_figures();
+    int limit;
+    real rate = held_ready_edges > 0 ? real'(held_rows_out) / real'(held_ready_edges) : 0.0;
+    real issue_rate = held_edges > 0 ? real'(held_issues) / real'(held_edges) : 0.0;
+
+    $display("bench: rows held after %0d edges, %0d of them followed by ro_ready high, %0d rows out at those",
+             held_edges, held_ready_edges, held_rows_out);
+    $display("bench: %0d STOREs and STATUSes issued while rows were held, %0.2f a cycle by their earliest issue edges",
+             held_issues, issue_rate);
+    $display("bench: longest wait with a row held at the latest issue edges, %0d edges", store_wait_sure_max);
+    for (int pattern = 0; pattern < 4; pattern++) begin
+      $display("bench: ro_ready low one edge in %0d at offset %0d, %0d rows out in %0d edges with a row held, %0.3f an edge",
+               pattern < 2 ? 6 : 16, pattern % 2, periodic_rows[pattern], periodic_edges[pattern],
+               periodic_edges[pattern] > 0 ? real'(periodic_rows[pattern]) / real'(periodic_edges[pattern]) : 0.0);
+      if (periodic_edges[pattern] == 0) begin
+        fail("bench error: a periodic ro_ready pattern of store_stream held no row");
+      end
+    end
+    $display("FIGURE store_wait_max %0d", store_wait_max);
+    $display("FIGURE store_rows_per_cycle %0.2f", rate);
+    if (held_edges == 0) begin
+      fail("bench error: store_stream held no row, so its figures measure nothing");
+    end
+    if ($value$plusargs("store_wait_limit=%d", limit) && store_wait_max > limit) begin
+      fail($sformatf("ro_valid low with ro_ready high and a row held for %0d edges, more than %0d",
+                     store_wait_max, limit));
+    end
+  endtask
+
   // RESULTS
   task automatic finish_test();
     judge_handshakes(1'b1);
@@ -1632,6 +1965,9 @@
     if (test_name == "load_stream") begin
       load_stream_figures();
     end
+    if (test_name == "store_stream") begin
+      store_stream_figures();
+    end
     $display("bench: %0d segments, %0d rows checked in the last, %0d edges", segment + 1, rows_received, edge_count);
     $display("bench: test %s ended with %0d errors", test_name, errors - test_first_error);
   endtask
