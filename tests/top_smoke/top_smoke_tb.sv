// Directed smoke testbench of the top level against a small in-bench model.

// DESIGN UNDER TEST
`ifdef MMA_L16
`define MMA_BENCH_DUT mma_top_l16
`else
`define MMA_BENCH_DUT mma_top
`endif

module top_smoke_tb;
  import mma_pkg::*;

  // CLOCK AND PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic                 op_valid = 1'b0;
  logic                 op_ready;
  logic [VEC_BITS-1:0]  op_col = '0;
  logic [VEC_BITS-1:0]  op_row = '0;
  logic [PRED_BITS-1:0] op_col_pred = '0;
  logic [PRED_BITS-1:0] op_row_pred = '0;
  logic [CMD_BITS-1:0]  op_cmd = '0;
  logic                 ld_valid = 1'b0;
  logic                 ld_ready;
  logic [VEC_BITS-1:0]  ld_data = '0;
  logic [4:0]           ld_row = '0;
  logic                 ro_valid;
  logic                 ro_ready = 1'b1;
  logic [VEC_BITS-1:0]  ro_data;
  logic [TAG_BITS-1:0]  ro_tag;
  logic                 scan_en = 1'b0;
  logic [SCAN_BITS-1:0] scan_in = '0;
  logic [SCAN_BITS-1:0] scan_out;

  `MMA_BENCH_DUT dut (.*);

  // CYCLE COUNT
  // Inputs change and outputs are sampled at the falling edge, so a transfer
  // seen there happens at the next rising edge.
  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // REFERENCE MODEL
  logic [VEC_BITS-1:0] za [ZA_ROWS];
  logic [VEC_BITS-1:0] model_load_rows [$];
  logic [4:0]          model_load_index [$];
  logic [VEC_BITS-1:0] expect_data [$];
  logic [TAG_BITS-1:0] expect_tag [$];
  logic [31:0]         model_count [5];
  logic [1:0]          model_ctrl;

  function automatic longint extend8(logic [7:0] value, logic signed_value);
    return signed_value ? longint'($signed(value)) : longint'(value);
  endfunction

  function automatic longint extend16(logic [15:0] value, logic signed_value);
    return signed_value ? longint'($signed(value)) : longint'(value);
  endfunction

  function automatic logic [VEC_BITS-1:0] status_word();
    return {BLOCK_ID, 32'(LANES), 30'd0, model_ctrl, model_count[4], model_count[3],
            model_count[2], model_count[1], model_count[0]};
  endfunction

  task automatic model_command(logic [CMD_BITS-1:0] cmd, logic [VEC_BITS-1:0] col,
                               logic [VEC_BITS-1:0] row, logic [31:0] col_pred,
                               logic [31:0] row_pred);
    logic [2:0] opcode;
    int         k;
    opcode = cmd[23:21];
    if (opcode inside {OP_MOPA, OP_ZERO, OP_LOAD, OP_STORE, OP_STATUS}) begin
      if (opcode == OP_STATUS) begin
        expect_data.push_back(status_word());
        expect_tag.push_back(cmd[15:8]);
      end
      if (model_ctrl[1]) begin
        model_count[opcode - 1] = model_count[opcode - 1] + 1;
      end
    end
    case (opcode)
      OP_MOPA: begin
        if (!cmd[20]) begin
          k = int'(cmd[1:0]);
          for (int i = 0; i < 8; i++) begin
            for (int j = 0; j < 8; j++) begin
              logic [31:0] element;
              element = za[4 * i + k][32 * j +: 32];
              for (int b = 0; b < 4; b++) begin
                if (row_pred[4 * i + b] && col_pred[4 * j + b]) begin
                  element = element + 32'(extend8(row[8 * (4 * i + b) +: 8], cmd[19])
                                          * extend8(col[8 * (4 * j + b) +: 8], cmd[18]));
                end
              end
              za[4 * i + k][32 * j +: 32] = element;
            end
          end
        end else begin
          k = int'(cmd[2:0]);
          for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
              logic [63:0] element;
              element = za[8 * i + k][64 * j +: 64];
              for (int b = 0; b < 4; b++) begin
                if (row_pred[8 * i + 2 * b] && col_pred[8 * j + 2 * b]) begin
                  element = element + 64'(extend16(row[16 * (4 * i + b) +: 16], cmd[19])
                                          * extend16(col[16 * (4 * j + b) +: 16], cmd[18]));
                end
              end
              za[8 * i + k][64 * j +: 64] = element;
            end
          end
        end
      end
      OP_ZERO: begin
        for (int r = 0; r < ZA_ROWS; r++) begin
          if (cmd[r % 8]) begin
            za[r] = '0;
          end
        end
      end
      OP_LOAD: begin
        za[model_load_index.pop_front()] = model_load_rows.pop_front();
      end
      OP_STORE: begin
        expect_data.push_back(za[cmd[4:0]]);
        expect_tag.push_back(cmd[15:8]);
      end
      OP_CFG: begin
        if (cmd[17:16] == CFG_CTRL) begin
          model_ctrl = cmd[1:0];
        end else if (cmd[17:16] == CFG_CLEAR) begin
          for (int c = 0; c < 5; c++) begin
            model_count[c] = '0;
          end
        end
      end
      default: begin
      end
    endcase
  endtask

  // COMMAND ENCODING
  function automatic logic [CMD_BITS-1:0] mopa(logic size, logic row_signed, logic col_signed,
                                               logic [2:0] tile);
    return {OP_MOPA, size, row_signed, col_signed, 15'd0, tile};
  endfunction

  function automatic logic [CMD_BITS-1:0] zero(logic [7:0] mask);
    return {OP_ZERO, 13'd0, mask};
  endfunction

  function automatic logic [CMD_BITS-1:0] load();
    return {OP_LOAD, 21'd0};
  endfunction

  function automatic logic [CMD_BITS-1:0] store(logic [4:0] row, logic [7:0] tag);
    return {OP_STORE, 5'd0, tag, 3'd0, row};
  endfunction

  function automatic logic [CMD_BITS-1:0] status(logic [7:0] tag);
    return {OP_STATUS, 5'd0, tag, 8'd0};
  endfunction

  function automatic logic [CMD_BITS-1:0] cfg(logic [1:0] register, logic [1:0] data);
    return {OP_CFG, 3'd0, register, 14'd0, data};
  endfunction

  function automatic logic [VEC_BITS-1:0] random_vector();
    logic [VEC_BITS-1:0] value;
    for (int w = 0; w < VEC_BITS / 32; w++) begin
      value[32 * w +: 32] = $urandom();
    end
    return value;
  endfunction

  // DRIVERS
  int accept_cycle;

  task automatic send(logic [CMD_BITS-1:0] cmd, logic [VEC_BITS-1:0] col = '0,
                      logic [VEC_BITS-1:0] row = '0, logic [31:0] col_pred = '1,
                      logic [31:0] row_pred = '1);
    model_command(cmd, col, row, col_pred, row_pred);
    op_valid = 1'b1;
    op_cmd = cmd;
    op_col = col;
    op_row = row;
    op_col_pred = col_pred;
    op_row_pred = row_pred;
    while (!op_ready) begin
      @(negedge clk);
    end
    accept_cycle = cycle;
    @(negedge clk);
    op_valid = 1'b0;
  endtask

  task automatic send_random_mopa(logic size, logic [2:0] tile);
    logic row_signed;
    logic col_signed;
    row_signed = 1'($urandom());
    col_signed = 1'($urandom());
    send(mopa(size, row_signed, col_signed, tile), random_vector(), random_vector(),
         $urandom(), $urandom());
  endtask

  task automatic send_load_row(logic [4:0] row, logic [VEC_BITS-1:0] data);
    ld_valid = 1'b1;
    ld_row = row;
    ld_data = data;
    while (!ld_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    ld_valid = 1'b0;
  endtask

  // ROW-OUT MONITOR
  int rows_seen = 0;
  int first_row_cycle = -1;
  int last_row_cycle = -1;
  int row_gap = 0;

  always @(negedge clk) begin
    if (rst_n && ro_valid && ro_ready) begin
      if (expect_data.size() == 0) begin
        $display("ERROR cycle %0d: unexpected row tag %0d", cycle, ro_tag);
        errors++;
      end else begin
        logic [VEC_BITS-1:0] data;
        logic [TAG_BITS-1:0] tag;
        data = expect_data.pop_front();
        tag = expect_tag.pop_front();
        if (ro_data !== data || ro_tag !== tag) begin
          $display("ERROR cycle %0d: row tag %0d data %h, expected tag %0d data %h",
                   cycle, ro_tag, ro_data, tag, data);
          errors++;
        end
      end
      if (first_row_cycle < 0) begin
        first_row_cycle = cycle;
      end
      if (last_row_cycle >= 0 && cycle - last_row_cycle > row_gap) begin
        row_gap = cycle - last_row_cycle;
      end
      last_row_cycle = cycle;
      rows_seen++;
    end
  end

  // CONTROL OUTPUTS KNOWN
  always @(negedge clk) begin
    if (cycle > 2 && $isunknown({op_ready, ld_ready, ro_valid, scan_out})) begin
      $display("ERROR cycle %0d: unknown control output", cycle);
      errors++;
    end
    if (ro_valid === 1'b1 && $isunknown({ro_data, ro_tag})) begin
      $display("ERROR cycle %0d: unknown row out", cycle);
      errors++;
    end
  end

  task automatic drain(int limit = 2000);
    int waited;
    waited = 0;
    while (expect_data.size() != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (12) @(negedge clk);
    if (expect_data.size() != 0) begin
      $display("ERROR: %0d rows never left", expect_data.size());
      errors++;
      expect_data.delete();
      expect_tag.delete();
    end
  endtask

  task automatic check(logic condition, string message);
    if (!condition) begin
      $display("ERROR cycle %0d: %s", cycle, message);
      errors++;
    end
  endtask

  task automatic store_all(logic [7:0] tag_base);
    for (int r = 0; r < ZA_ROWS; r++) begin
      send(store(5'(r), tag_base + 8'(r)));
    end
  endtask

  // ISSUE PROBE
  int most_stored = 0;
  int issued = 0;
  int issue_first = -1;
  int issue_last = -1;

  always @(negedge clk) begin
    if (int'(dut.u_op_queue.stored_words) > most_stored) begin
      most_stored = int'(dut.u_op_queue.stored_words);
    end
    if (dut.u_issue.head_pop) begin
      if (issue_first < 0) begin
        issue_first = cycle;
      end
      issue_last = cycle;
      issued++;
    end
  end

  // RANDOM TRAFFIC
  logic [VEC_BITS-1:0] pool [$];
  logic [4:0]          pool_index [$];
  logic                traffic_done = 1'b0;
  logic                traffic_start = 1'b0;
  logic                loads_done = 1'b0;

  initial begin
    wait (traffic_start);
    traffic_loads();
    loads_done = 1'b1;
  end

  initial begin
    wait (traffic_start);
    traffic_ready();
  end

  task automatic traffic_commands();
    int loads;
    int pick;
    loads = 0;
    for (int n = 0; n < 600; n++) begin
      if ($urandom_range(0, 2) == 0) begin
        repeat ($urandom_range(1, 4)) @(negedge clk);
      end
      pick = $urandom_range(0, 19);
      if (pick < 8) begin
        send_random_mopa(1'($urandom()), 3'($urandom()));
      end else if (pick < 10) begin
        send(zero(8'($urandom())));
      end else if (pick < 12 && loads < 48) begin
        send(load());
        loads++;
      end else if (pick < 16) begin
        send(store(5'($urandom()), 8'($urandom())));
      end else if (pick < 18) begin
        send(status(8'($urandom())));
      end else if (pick < 19) begin
        send(cfg(CFG_CTRL, 2'($urandom())));
      end else begin
        send(cfg(CFG_CLEAR, 2'b00));
      end
    end
    send(cfg(CFG_CTRL, CTRL_RESET_VALUE));
    traffic_done = 1'b1;
  endtask

  task automatic traffic_loads();
    for (int n = 0; n < 48; n++) begin
      repeat ($urandom_range(0, 30)) @(negedge clk);
      send_load_row(pool_index[n], pool[n]);
    end
  endtask

  task automatic traffic_ready();
    while (!traffic_done) begin
      ro_ready = $urandom_range(0, 3) != 0;
      @(negedge clk);
    end
    ro_ready = 1'b1;
  endtask

  // SEQUENCES
  initial begin
    int reset_last;
    int ready_cycle;
    logic [VEC_BITS-1:0] late_row;
    int count;

    model_ctrl = CTRL_RESET_VALUE;
    for (int c = 0; c < 5; c++) begin
      model_count[c] = '0;
    end

    // reset and first ready
    repeat (7) @(negedge clk);
    reset_last = cycle;
    rst_n = 1'b1;
    ready_cycle = -1;
    for (int n = 0; n < 12 && ready_cycle < 0; n++) begin
      @(negedge clk);
      if (op_ready) begin
        ready_cycle = cycle;
      end
    end
    $display("reset: last edge with rst_n low %0d, op_ready high after edge %0d",
             reset_last, ready_cycle);
    check(ready_cycle == reset_last + 4, "op_ready must rise after En+4");
    check(ld_ready, "ld_ready with op_ready");
    check(!ro_valid, "ro_valid low after reset");

    // clear ZA, INT8 MOPA, STORE with the latency of the interface note
    send(zero(8'hff));
    repeat (12) @(negedge clk);
    send_random_mopa(1'b0, 3'd1);
    repeat (12) @(negedge clk);
    first_row_cycle = -1;
    send(store(5'd5, 8'h21));
    $display("store accepted at edge %0d", accept_cycle + 1);
    drain();
    $display("store row shown after edge %0d", first_row_cycle);
    check(first_row_cycle == accept_cycle + 1 + 8, "STORE row must be shown after E8");
    store_all(8'h40);
    drain();
    $display("int8 mopa and store: %0d errors", errors);

    // INT16 MOPA, partial ZERO
    send_random_mopa(1'b1, 3'd3);
    send_random_mopa(1'b1, 3'd4);
    send(zero(8'b0001_0010));
    send_random_mopa(1'b0, 3'd2);
    store_all(8'h60);
    drain();
    $display("int16 mopa and zero: %0d errors", errors);

    // LOAD with rows sent before and after their commands
    for (int n = 0; n < 3; n++) begin
      logic [VEC_BITS-1:0] data;
      data = random_vector();
      model_load_rows.push_back(data);
      model_load_index.push_back(5'(7 * n + 3));
      send_load_row(5'(7 * n + 3), data);
    end
    send(load());
    send(load());
    send_random_mopa(1'b0, 3'd3);
    send(load());
    late_row = random_vector();
    model_load_rows.push_back(late_row);
    model_load_index.push_back(5'd30);
    send(load());
    repeat (20) @(negedge clk);
    send_load_row(5'd30, late_row);
    store_all(8'h80);
    drain();
    $display("load: %0d errors", errors);

    // STATUS after CFG, with the override set in mid-stream
    send(cfg(CFG_CLEAR, 2'b00));
    send(status(8'h01));
    send_random_mopa(1'b0, 3'd0);
    send(cfg(CFG_CTRL, 2'b11));
    send_random_mopa(1'b1, 3'd6);
    send(store(5'd6, 8'h02));
    send(status(8'h03));
    send(cfg(CFG_CTRL, 2'b01));
    send(zero(8'h01));
    send(status(8'h04));
    send(cfg(CFG_CTRL, 2'b10));
    send(status(8'h05));
    store_all(8'ha0);
    drain();
    $display("status and cfg: %0d errors", errors);

    // back-to-back STOREs with ro_ready high
    rows_seen = 0;
    row_gap = 0;
    last_row_cycle = -1;
    for (int r = 0; r < 16; r++) begin
      send(store(5'(r), 8'(r)));
    end
    drain();
    $display("back-to-back stores: %0d rows, largest gap %0d cycles", rows_seen, row_gap);
    check(rows_seen == 16 && row_gap == 1, "STOREs must leave one a cycle");

    // stores held back by ro_ready, then released
    ro_ready = 1'b0;
    for (int r = 0; r < 40; r++) begin
      send(store(5'(r % 32), 8'(r)));
    end
    repeat (30) @(negedge clk);
    ro_ready = 1'b1;
    drain();
    for (int r = 0; r < 100; r++) begin
      ro_ready = 1'($urandom());
      if (r % 3 == 0) begin
        send(status(8'(r)));
      end else begin
        send(store(5'(r % 32), 8'(r)));
      end
    end
    ro_ready = 1'b1;
    drain();
    $display("stores with ro_ready stalls: %0d errors", errors);

    // lone entry behind a waiting LOAD
    late_row = random_vector();
    model_load_rows.push_back(late_row);
    model_load_index.push_back(5'd9);
    send(load());
    send_random_mopa(1'b0, 3'd1);
    send_random_mopa(1'b0, 3'd2);
    send_random_mopa(1'b0, 3'd3);
    send_random_mopa(1'b0, 3'd0);
    send_random_mopa(1'b0, 3'd1);
    send(store(5'd9, 8'h55));
    repeat (30) @(negedge clk);
    check(expect_data.size() == 1, $sformatf("STORE must wait behind the LOAD (%0d rows expected)", expect_data.size()));
    send_load_row(5'd9, late_row);
    drain(100);
    $display("lone entry: %0d errors", errors);

    // queue fills to exactly its depth behind a waiting LOAD
    late_row = random_vector();
    model_load_rows.push_back(late_row);
    model_load_index.push_back(5'd1);
    send(load());
    count = 1;
    op_valid = 1'b1;
    op_cmd = store(5'd1, 8'hee);
    while (op_ready) begin
      model_command(store(5'd1, 8'hee), '0, '0, '0, '0);
      @(negedge clk);
      count++;
    end
    op_valid = 1'b0;
    repeat (5) @(negedge clk);
    check(!op_ready, "op_ready must stay low while full");
    $display("queue took %0d entries before op_ready fell", count);
    check(count == QUEUE_DEPTH, "queue must hold exactly its depth");
    send_load_row(5'd1, late_row);
    drain(3000);
    $display("full queue: %0d errors", errors);

    // sustained INT8 then INT16 rate, through the bypass and through the SRAM
    store_all(8'hc0);
    drain();
    for (int pass = 0; pass < 2; pass++) begin
      for (int size = 0; size < 2; size++) begin
        if (pass == 1) begin
          late_row = random_vector();
          model_load_rows.push_back(late_row);
          model_load_index.push_back(5'd31);
          send(load());
          for (int n = 0; n < 60; n++) begin
            send_random_mopa(1'(size), 3'(n));
          end
          send_load_row(5'd31, late_row);
        end
        repeat (20) @(negedge clk);
        issued = 0;
        issue_first = -1;
        most_stored = 0;
        for (int n = 0; n < 200; n++) begin
          send_random_mopa(1'(size), 3'(n));
        end
        repeat (200) @(negedge clk);
        $display("%s %s: %0d issues in %0d cycles, at most %0d SRAM words", size ? "int16" : "int8",
                 pass ? "through the SRAM" : "through the bypass", issued,
                 issue_last - issue_first + 1, most_stored);
        check((issue_last - issue_first + 1) == (issued - 1) * (size ? PHASES_INT16 : PHASES_INT8) + 1,
              "MOPAs must issue back to back");
        store_all(8'(size * 32));
        drain(3000);
      end
    end

    // random traffic on all three ports
    store_all(8'he0);
    drain();
    for (int n = 0; n < 48; n++) begin
      pool.push_back(random_vector());
      pool_index.push_back(5'($urandom()));
      model_load_rows.push_back(pool[n]);
      model_load_index.push_back(pool_index[n]);
    end
    traffic_done = 1'b0;
    traffic_start = 1'b1;
    traffic_commands();
    wait (loads_done);
    drain(5000);
    $display("random traffic: %0d errors", errors);

    // one-cycle reset in mid-traffic, then a first access
    ro_ready = 1'b0;
    for (int r = 0; r < 6; r++) begin
      send(store(5'(r), 8'(r)));
    end
    op_valid = 1'b1;
    op_cmd = store(5'd0, 8'h99);
    ld_valid = 1'b1;
    rst_n = 1'b0;
    reset_last = cycle + 1;
    @(negedge clk);
    rst_n = 1'b1;
    check(!op_ready && !ld_ready && !ro_valid, "ready and valid outputs must fall after E0");
    op_valid = 1'b0;
    ld_valid = 1'b0;
    ready_cycle = -1;
    for (int n = 0; n < 12 && ready_cycle < 0; n++) begin
      check(!ro_valid, "ro_valid must stay low in reset");
      if (op_ready) begin
        ready_cycle = cycle;
      end else begin
        @(negedge clk);
      end
    end
    check(ready_cycle == reset_last + 4 && ld_ready, "op_ready and ld_ready must rise after En+4");
    expect_data.delete();
    expect_tag.delete();
    model_load_rows.delete();
    model_load_index.delete();
    model_ctrl = CTRL_RESET_VALUE;
    for (int c = 0; c < 5; c++) begin
      model_count[c] = '0;
    end
    ro_ready = 1'b1;
    late_row = random_vector();
    model_load_rows.push_back(late_row);
    model_load_index.push_back(5'd17);
    send(load());
    send_load_row(5'd17, late_row);
    send(store(5'd17, 8'h17));
    send(status(8'h18));
    drain();
    $display("reset in traffic: %0d errors", errors);

    if (errors == 0) begin
      $display("cycles %0d", cycle);
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #400000;
    $display("SMOKE FAIL: watchdog");
    $finish;
  end

endmodule

`undef MMA_BENCH_DUT
