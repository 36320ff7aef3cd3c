`timescale 1ns/1ps

// DESIGN UNDER TEST
`ifdef MMA_L16
`define MMA_BENCH_DUT mma_tile_l16
`else
`define MMA_BENCH_DUT mma_tile
`endif

module tile_tb;
  import mma_pkg::*;

  localparam int READ_LATENCY = 5;    // edges from the drive of a STORE beat to its row at rd_*
  localparam int OVERRIDE_DELAY = 2;  // edges from the drive of bc_cg_override to the gates it opens
  localparam int HISTORY = 8;
  localparam int OVERRIDE_HELD = 0;
  localparam int OVERRIDE_RANDOM = 1;
  localparam int OVERRIDE_STRETCHES = 2;
  localparam int INT8_MACS = 32;      // products of one INT8 beat in one tile row
  localparam int INT16_MACS = 16;     // products of one INT16 operation in one tile row

  // CLOCK
  real  period_ns = 0.6896;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DEVICE UNDER TEST
  logic                    rst_n = 1'b0;
  logic                    scan_en = 1'b0;
  logic [TILE_CHAINS-1:0]  scan_in = '0;
  logic [TILE_CHAINS-1:0]  scan_out;
  logic                    bc_valid = 1'b0;
  logic [1:0]              bc_op = '0;
  logic [TILE_ROWS-1:0]    bc_rows = '0;
  logic                    bc_size = 1'b0;
  logic                    bc_row_signed = 1'b0;
  logic                    bc_col_signed = 1'b0;
  logic [1:0]              bc_phase = '0;
  logic                    bc_row_half = 1'b0;
  logic                    bc_cg_override = 1'b0;
  logic [VEC_BITS-1:0]     bc_col = '0;
  logic [SLICE_BITS-1:0]   bc_row = '0;
  logic [PRED_BITS-1:0]    bc_col_pred = '0;
  logic [SLICE_BITS/8-1:0] bc_row_pred = '0;
  logic                    rd_valid;
  logic [VEC_BITS-1:0]     rd_data;

  `MMA_BENCH_DUT dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bc_valid       (bc_valid),
    .bc_op          (bc_op),
    .bc_rows        (bc_rows),
    .bc_size        (bc_size),
    .bc_row_signed  (bc_row_signed),
    .bc_col_signed  (bc_col_signed),
    .bc_phase       (bc_phase),
    .bc_row_half    (bc_row_half),
    .bc_cg_override (bc_cg_override),
    .bc_col         (bc_col),
    .bc_row         (bc_row),
    .bc_col_pred    (bc_col_pred),
    .bc_row_pred    (bc_row_pred),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data)
  );

  // BEATS AND EXPECTED ROWS
  typedef struct {
    logic                    valid;
    logic [1:0]              op;
    logic [TILE_ROWS-1:0]    rows;
    logic                    size;
    logic                    row_signed;
    logic                    col_signed;
    logic [1:0]              phase;
    logic                    row_half;
    logic [VEC_BITS-1:0]     col;
    logic [SLICE_BITS-1:0]   row;
    logic [PRED_BITS-1:0]    col_pred;
    logic [SLICE_BITS/8-1:0] row_pred;
  } beat_t;

  typedef struct {
    int unsigned         cycle;
    logic [VEC_BITS-1:0] data;
    bit                  check;
  } read_t;

  read_t reads[$];

  // MODEL OF THE FOUR ROWS
  logic [VEC_BITS-1:0] model_row [TILE_ROWS];
  bit                  model_known [TILE_ROWS];

  // BENCH STATE
  string       test_name = "random";
  int unsigned cycle = 0;
  bit          reset_low = 1'b1;       // rst_n low at the next drive
  bit          override_level = 1'b0;  // bc_cg_override level for the next drive
  int          override_mode = OVERRIDE_HELD;
  int          override_stretch = 0;
  bit          reset_sent [HISTORY];
  bit          override_sent [HISTORY];
  logic [VEC_BITS-1:0] last_rd_data = '0;
  int          errors = 0;
  int          rows_checked = 0;
  int          holds_checked = 0;
  int          resets_done = 0;
  int          mopa_count [2];
  int          hot_row = 0;
  longint      window_macs = 0;

  function automatic logic [VEC_BITS-1:0] random_vector();
    logic [VEC_BITS-1:0] value;
    for (int w = 0; w < VEC_BITS / 32; w++) begin
      value[32*w +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [31:0] random_mask();
    int kind;
    kind = $urandom_range(0, 9);
    if (kind < 4) begin
      return '1;
    end
    if (kind < 8) begin
      return $urandom;
    end
    return $urandom & $urandom & $urandom;
  endfunction

  // Operands near the ends of their range, where the wrap and the carry split show.
  function automatic logic [VEC_BITS-1:0] edge_vector();
    logic [VEC_BITS-1:0] value;
    for (int b = 0; b < VEC_BITS / 8; b++) begin
      case ($urandom_range(0, 3))
        0: value[8*b +: 8] = 8'h80;
        1: value[8*b +: 8] = 8'h7F;
        2: value[8*b +: 8] = 8'hFF;
        default: value[8*b +: 8] = 8'($urandom);
      endcase
    end
    return value;
  endfunction

  function automatic longint extend8(logic [7:0] value, bit signed_value);
    if (signed_value) begin
      return longint'(signed'(value));
    end
    return longint'(value);
  endfunction

  function automatic longint extend16(logic [15:0] value, bit signed_value);
    if (signed_value) begin
      return longint'(signed'(value));
    end
    return longint'(value);
  endfunction

  // Outer product into one tile row, from the MOPA equations of the interface note. The row
  // operand slice holds bytes 8(p/2) to 8(p/2)+7 of op_row, and bc_row_half picks the four INT8
  // bytes of the tile's own ZA row.
  function automatic logic [VEC_BITS-1:0] outer_product(logic [VEC_BITS-1:0] accumulator, beat_t beat);
    logic [VEC_BITS-1:0] result;
    result = accumulator;
    if (!beat.size) begin
      for (int j = 0; j < 8; j++) begin
        logic [31:0] element;
        element = result[32*j +: 32];
        for (int b = 0; b < 4; b++) begin
          int row_byte;
          int col_byte;
          row_byte = 4 * int'(beat.row_half) + b;
          col_byte = 4 * j + b;
          if (beat.row_pred[row_byte] && beat.col_pred[col_byte]) begin
            element = element + 32'(extend8(beat.row[8*row_byte +: 8], beat.row_signed)
                                    * extend8(beat.col[8*col_byte +: 8], beat.col_signed));
          end
        end
        result[32*j +: 32] = element;
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        logic [63:0] element;
        element = result[64*e +: 64];
        for (int b = 0; b < 4; b++) begin
          int col_half;
          col_half = 4 * e + b;
          if (beat.row_pred[2*b] && beat.col_pred[2*col_half]) begin
            element = element + 64'(extend16(beat.row[16*b +: 16], beat.row_signed)
                                    * extend16(beat.col[16*col_half +: 16], beat.col_signed));
          end
        end
        result[64*e +: 64] = element;
      end
    end
    return result;
  endfunction

  function automatic beat_t garbage_beat();
    beat_t beat;
    beat.valid = 1'b0;
    beat.op = 2'($urandom);
    beat.rows = 4'($urandom);
    beat.size = 1'($urandom);
    beat.row_signed = 1'($urandom);
    beat.col_signed = 1'($urandom);
    beat.phase = 2'($urandom);
    beat.row_half = 1'($urandom);
    beat.col = random_vector();
    beat.row = SLICE_BITS'(random_vector());
    beat.col_pred = $urandom;
    beat.row_pred = 8'($urandom);
    return beat;
  endfunction

  function automatic beat_t store_beat(int row);
    beat_t beat;
    beat = garbage_beat();
    beat.valid = 1'b1;
    beat.op = TILE_STORE;
    beat.rows = 4'b0001 << row;
    return beat;
  endfunction

  function automatic beat_t load_beat(int row);
    beat_t beat;
    beat = garbage_beat();
    beat.valid = 1'b1;
    beat.op = TILE_LOAD;
    beat.rows = 4'b0001 << row;
    return beat;
  endfunction

  function automatic beat_t mopa_beat(int row, bit size, bit full);
    beat_t beat;
    beat = garbage_beat();
    beat.valid = 1'b1;
    beat.op = TILE_MOPA;
    beat.rows = 4'b0001 << row;
    beat.size = size;
    beat.phase = 2'd0;
    if ($urandom_range(0, 4) == 0) begin
      beat.col = edge_vector();
      beat.row = SLICE_BITS'(edge_vector());
    end
    beat.col_pred = full ? '1 : random_mask();
    beat.row_pred = full ? '1 : 8'(random_mask());
    return beat;
  endfunction

  // OUTPUT CHECKS
  // rd_valid is judged after every edge from the first reset on. A tile read register loads only
  // when a STORE row reaches it or the clock-gate override holds its gate open, so rd_data must
  // hold between rows, except at the edges that a reset clears.
  task automatic check_outputs();
    bit reset_edge;
    bit override_open;
    if (cycle < 2) begin
      last_rd_data = rd_data;
      return;
    end
    reset_edge = reset_sent[(cycle - 2) % HISTORY];
    override_open = override_sent[(cycle - OVERRIDE_DELAY) % HISTORY];
    if (reads.size() > 0 && reads[0].cycle == cycle) begin
      read_t read;
      read = reads.pop_front();
      if (rd_valid !== 1'b1) begin
        $error("cycle %0d: rd_valid low where a STORE row is due", cycle);
        errors++;
      end else if (read.check) begin
        rows_checked++;
        if (rd_data !== read.data) begin
          $error("cycle %0d: row read %h, expected %h", cycle, rd_data, read.data);
          errors++;
        end
      end
    end else begin
      if (rd_valid !== 1'b0) begin
        $error("cycle %0d: rd_valid high with no STORE row due", cycle);
        errors++;
      end
      if (!reset_edge && !override_open && cycle > 2) begin
        holds_checked++;
        if (rd_data !== last_rd_data) begin
          $error("cycle %0d: rd_data changed with no STORE row and the override clear", cycle);
          errors++;
        end
      end
    end
    last_rd_data = rd_data;
  endtask

  task automatic next_edge();
    @(negedge clk);
    cycle++;
    check_outputs();
  endtask

  // DRIVE
  // The tile's own reset stage clears its control at each edge after one that samples rst_n low.
  // A beat therefore counts only when rst_n is high at the edge that samples it and at the edge
  // before, and a reset drops every row still due after its first clearing edge.
  task automatic send(beat_t beat);
    bit accepted;
    int row;
    reset_sent[cycle % HISTORY] = reset_low;
    override_sent[cycle % HISTORY] = override_level;
    accepted = !reset_low && !reset_sent[(cycle + HISTORY - 1) % HISTORY] && beat.valid;

    if (reset_low) begin
      while (reads.size() > 0 && reads[$].cycle >= cycle + 2) begin
        void'(reads.pop_back());
      end
      for (int r = 0; r < TILE_ROWS; r++) begin
        model_known[r] = 1'b0;
      end
    end

    rst_n <= !reset_low;
    bc_cg_override <= override_level;
    bc_valid <= beat.valid;
    bc_op <= beat.op;
    bc_rows <= beat.rows;
    bc_size <= beat.size;
    bc_row_signed <= beat.row_signed;
    bc_col_signed <= beat.col_signed;
    bc_phase <= beat.phase;
    bc_row_half <= beat.row_half;
    bc_col <= beat.col;
    bc_row <= beat.row;
    bc_col_pred <= beat.col_pred;
    bc_row_pred <= beat.row_pred;

    if (!accepted) begin
      return;
    end
    row = 0;
    for (int r = 0; r < TILE_ROWS; r++) begin
      if (beat.rows[r]) begin
        row = r;
      end
    end
    case (beat.op)
      TILE_MOPA: begin
        if (int'(beat.phase) == (beat.size ? PHASES_INT16 : PHASES_INT8) - 1) begin
          model_row[row] = outer_product(model_row[row], beat);
          mopa_count[beat.size]++;
          window_macs += beat.size ? longint'(INT16_MACS) : longint'(INT8_MACS);
        end
      end
      TILE_ZERO: begin
        for (int r = 0; r < TILE_ROWS; r++) begin
          if (beat.rows[r]) begin
            model_row[r] = '0;
            model_known[r] = 1'b1;
          end
        end
      end
      TILE_LOAD: begin
        model_row[row] = beat.col;
        model_known[row] = 1'b1;
      end
      default: begin
        reads.push_back('{cycle: cycle + READ_LATENCY, data: model_row[row], check: model_known[row]});
      end
    endcase
  endtask

  // The override either stays as set, toggles now and then, or alternates in stretches of a few
  // edges and of many, between any two beats, INT16 phases included.
  task automatic tick(beat_t beat);
    next_edge();
    if (override_mode == OVERRIDE_RANDOM && $urandom_range(0, 49) == 0) begin
      override_level = !override_level;
    end
    if (override_mode == OVERRIDE_STRETCHES) begin
      if (override_stretch == 0) begin
        override_level = !override_level;
        override_stretch = $urandom_range(0, 3) == 0 ? $urandom_range(40, 200) : $urandom_range(1, 8);
      end
      override_stretch--;
    end
    send(beat);
  endtask

  task automatic idle(int count);
    for (int n = 0; n < count; n++) begin
      tick(garbage_beat());
    end
  endtask

  // OPERATION GENERATOR
  // MOPA, LOAD and STORE address one row, ZERO any set of rows. A row is reused for a while, so
  // that back-to-back operations meet on it.
  function automatic int pick_row();
    if ($urandom_range(0, 9) < 3) begin
      hot_row = $urandom_range(0, TILE_ROWS - 1);
    end
    return hot_row;
  endfunction

  task automatic operation();
    beat_t beat;
    int    kind;
    int    row;
    kind = $urandom_range(0, 99);
    row = pick_row();
    if (kind < 12) begin
      tick(garbage_beat());
    end else if (kind < 60) begin
      beat = mopa_beat(row, 1'($urandom), 1'b0);
      for (int p = 0; p < (beat.size ? PHASES_INT16 : PHASES_INT8); p++) begin
        beat.phase = 2'(p);
        tick(beat);
      end
    end else if (kind < 68) begin
      beat = garbage_beat();
      beat.valid = 1'b1;
      beat.op = TILE_ZERO;
      beat.rows = 4'($urandom_range(1, 15));
      tick(beat);
    end else if (kind < 78) begin
      tick(load_beat(row));
    end else begin
      tick(store_beat(row));
    end
  endtask

  task automatic store_all_rows();
    for (int r = 0; r < TILE_ROWS; r++) begin
      tick(store_beat(r));
    end
  endtask

  task automatic fill_rows();
    for (int r = 0; r < TILE_ROWS; r++) begin
      if ($urandom_range(0, 1) == 0) begin
        tick(load_beat(r));
      end else begin
        beat_t beat;
        beat = garbage_beat();
        beat.valid = 1'b1;
        beat.op = TILE_ZERO;
        beat.rows = 4'b0001 << r;
        tick(beat);
      end
    end
  endtask

  // RESET
  // rst_n is held low for the given number of edges, with valid beats at every edge of the reset
  // and at the edge after it, where the tile must still drop them. The next beat is the first
  // that counts.
  task automatic reset_tile(int length);
    reset_low = 1'b1;
    for (int n = 0; n < length; n++) begin
      beat_t beat;
      beat = garbage_beat();
      beat.valid = 1'b1;
      next_edge();
      send(beat);
    end
    reset_low = 1'b0;
    begin
      beat_t beat;
      beat = garbage_beat();
      beat.valid = 1'b1;
      beat.op = $urandom_range(0, 1) == 1 ? TILE_STORE : 2'($urandom);
      tick(beat);
    end
    resets_done++;
  endtask

  task automatic drain();
    idle(READ_LATENCY + 2);
  endtask

  // TESTS
  // Random traffic, with resets in mid-traffic and the override set and cleared at random.
  task automatic test_random(int count);
    override_mode = OVERRIDE_RANDOM;
    fill_rows();
    for (int n = 0; n < count; n++) begin
      if ($urandom_range(0, 399) == 0) begin
        reset_tile($urandom_range(1, 4));
        if ($urandom_range(0, 1) == 0) begin
          fill_rows();
        end
      end
      operation();
    end
    override_mode = OVERRIDE_HELD;
    override_level = 1'b0;
    store_all_rows();
  endtask

  // Resets at the minimum length and a little longer, each in mid-traffic with STORE rows at every
  // stage, followed by an access in the first cycle that counts.
  task automatic test_reset(int count);
    for (int n = 0; n < count; n++) begin
      override_level = $urandom_range(0, 3) == 0 ? 1'b1 : 1'b0;
      fill_rows();
      for (int k = $urandom_range(0, 12); k > 0; k--) begin
        if ($urandom_range(0, 2) == 0) begin
          tick(store_beat($urandom_range(0, TILE_ROWS - 1)));
        end else begin
          operation();
        end
      end
      store_all_rows();
      reset_tile($urandom_range(0, 3) == 0 ? $urandom_range(2, 5) : 1);
      case ($urandom_range(0, 2))
        0: begin
          tick(store_beat($urandom_range(0, TILE_ROWS - 1)));
        end
        1: begin
          int row;
          row = $urandom_range(0, TILE_ROWS - 1);
          tick(load_beat(row));
          tick(store_beat(row));
        end
        default: begin
          fill_rows();
          store_all_rows();
        end
      endcase
    end
    override_level = 1'b0;
    fill_rows();
    store_all_rows();
  endtask

  // The override set and cleared in mid-stream, between STOREs, idle edges and operations.
  task automatic test_override(int count);
    override_mode = OVERRIDE_STRETCHES;
    fill_rows();
    for (int n = 0; n < count; n++) begin
      if ($urandom_range(0, 4) == 0) begin
        tick(store_beat($urandom_range(0, TILE_ROWS - 1)));
      end else if ($urandom_range(0, 5) == 0) begin
        idle($urandom_range(1, 10));
      end else begin
        operation();
      end
    end
    override_mode = OVERRIDE_HELD;
    override_level = 1'b0;
    store_all_rows();
  endtask

  // The sustained same-row workload: back-to-back INT8 and then INT16 MOPAs into one row, each
  // window framed by STOREs whose rows, taken at the read outputs, time it.
  task automatic stream(int row, bit size, int warm, int window, output real rate);
    int unsigned first_row;
    int unsigned last_row;
    for (int n = 0; n < warm + window; n++) begin
      beat_t beat;
      if (n == warm) begin
        tick(store_beat(row));
        first_row = cycle + READ_LATENCY;
        window_macs = 0;
      end
      beat = mopa_beat(row, size, 1'b1);
      beat.row_signed = 1'($urandom);
      beat.col_signed = 1'($urandom);
      for (int p = 0; p < (size ? PHASES_INT16 : PHASES_INT8); p++) begin
        beat.phase = 2'(p);
        tick(beat);
      end
    end
    tick(store_beat(row));
    last_row = cycle + READ_LATENCY;
    rate = real'(window_macs) / real'(last_row - first_row - 1);
  endtask

  task automatic test_workload();
    beat_t clear;
    real   int8_rate;
    real   int16_rate;
    int    rows_before;
    clear = garbage_beat();
    clear.valid = 1'b1;
    clear.op = TILE_ZERO;
    clear.rows = '1;
    tick(clear);
    rows_before = rows_checked;
    stream(1, 1'b0, 256, 1024, int8_rate);
    stream(2, 1'b1, 128, 512, int16_rate);
    store_all_rows();
    drain();
    if (rows_checked - rows_before < 4 + TILE_ROWS) begin
      $error("workload rows were not all checked");
      errors++;
    end
    $display("FIGURE tile_int8_macs_per_cycle %0.2f", int8_rate);
    $display("FIGURE tile_int16_macs_per_cycle %0.2f", int16_rate);
  endtask

  // WATCHDOG
  initial begin
    #(100000.0 * period_ns);
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // SEQUENCE
  // rst_n is low from the start for exactly one edge, the minimum length.
  initial begin
    int unsigned seed;
    for (int h = 0; h < HISTORY; h++) begin
      reset_sent[h] = 1'b0;
      override_sent[h] = 1'b0;
    end
    reset_sent[0] = 1'b1;
    for (int r = 0; r < TILE_ROWS; r++) begin
      model_row[r] = '0;
      model_known[r] = 1'b0;
    end
    mopa_count[0] = 0;
    mopa_count[1] = 0;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    reset_low = 1'b0;
    begin
      beat_t beat;
      beat = garbage_beat();
      beat.valid = 1'b1;
      beat.op = TILE_STORE;
      tick(beat);
    end

    case (test_name)
      "workload": test_workload();
      "random": test_random(3000);
      "reset": test_reset(150);
      "override": test_override(3000);
      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase
    drain();

    if (reads.size() != 0) begin
      $error("%0d STORE rows never came out", reads.size());
      errors++;
    end
    $display("test %s: lanes %0d, INT8 MOPA %0d, INT16 MOPA %0d, resets %0d, rows checked %0d, holds checked %0d",
             test_name, LANES, mopa_count[0], mopa_count[1], resets_done, rows_checked, holds_checked);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && rows_checked >= 8 && holds_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

`undef MMA_BENCH_DUT
