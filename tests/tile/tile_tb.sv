`timescale 1ns/1ps

module tile_tb;
  import mma_pkg::*;

  localparam int READ_LATENCY = 5;  // drive cycle to the cycle rd_valid is seen
  localparam int TRAFFIC_BEATS = 3000;
  localparam int AFTER_RESET_BEATS = 1500;

  // CLOCK AND RESET
  real  period_ns = 0.6896;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DEVICE UNDER TEST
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

  mma_tile dut (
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

  // BEATS AND EXPECTED READS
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
    logic [VEC_BITS-1:0]     expected;
    bit                      check;
  } beat_t;

  typedef struct {
    int unsigned         cycle;
    logic [VEC_BITS-1:0] data;
    bit                  check;
  } read_t;

  beat_t beats[$];
  read_t reads[$];

  // MODEL OF THE FOUR ROWS
  logic [VEC_BITS-1:0] model_row [TILE_ROWS];
  bit                  model_known [TILE_ROWS];

  int unsigned cycle = 0;
  int unsigned ignore_reads_until = 2;  // rd_valid is cleared two edges into the first reset
  bit          in_reset = 1'b0;
  int          errors = 0;
  int          stores_checked = 0;
  int          mopa_count [2];
  bit          hot_row_valid = 1'b0;
  int          hot_row = 0;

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

  // Reference outer product, written from the interface equations.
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
    beat.expected = '0;
    beat.check = 1'b0;
    return beat;
  endfunction

  function automatic int pick_row();
    if (!hot_row_valid || $urandom_range(0, 9) < 3) begin
      hot_row = $urandom_range(0, TILE_ROWS - 1);
      hot_row_valid = 1'b1;
    end
    return hot_row;
  endfunction

  // OPERATION GENERATOR
  // The model is updated in issue order, so a STORE records the row as every earlier beat leaves it.
  task automatic add_operation();
    beat_t beat;
    int    kind;
    int    row;
    int    phases;
    beat = garbage_beat();
    beat.valid = 1'b1;
    kind = $urandom_range(0, 99);
    row = pick_row();
    beat.rows = 4'b0001 << row;
    if (kind < 12) begin
      beat.valid = 1'b0;
      beats.push_back(beat);
    end else if (kind < 60) begin
      beat.op = TILE_MOPA;
      beat.col_pred = random_mask();
      beat.row_pred = 8'(random_mask());
      phases = beat.size ? PHASES_INT16 : PHASES_INT8;
      model_row[row] = outer_product(model_row[row], beat);
      mopa_count[beat.size]++;
      for (int p = 0; p < phases; p++) begin
        beat.phase = 2'(p);
        beats.push_back(beat);
      end
    end else if (kind < 68) begin
      beat.op = TILE_ZERO;
      beat.rows = 4'($urandom_range(1, 15));
      for (int r = 0; r < TILE_ROWS; r++) begin
        if (beat.rows[r]) begin
          model_row[r] = '0;
          model_known[r] = 1'b1;
        end
      end
      beats.push_back(beat);
    end else if (kind < 78) begin
      beat.op = TILE_LOAD;
      model_row[row] = beat.col;
      model_known[row] = 1'b1;
      beats.push_back(beat);
    end else begin
      beat.op = TILE_STORE;
      beat.expected = model_row[row];
      beat.check = model_known[row];
      beats.push_back(beat);
    end
  endtask

  // CYCLE
  task automatic check_read();
    if (cycle < ignore_reads_until) begin
      return;
    end
    if (scan_out !== '0) begin
      $error("scan_out is not tied low");
      errors++;
    end
    if (reads.size() > 0 && reads[0].cycle == cycle) begin
      read_t read;
      read = reads.pop_front();
      if (rd_valid !== 1'b1) begin
        $error("cycle %0d: rd_valid low where a STORE row is due", cycle);
        errors++;
      end else if (read.check) begin
        stores_checked++;
        if (rd_data !== read.data) begin
          $error("cycle %0d: row read %h, expected %h", cycle, rd_data, read.data);
          errors++;
        end
      end
    end else if (rd_valid !== 1'b0) begin
      $error("cycle %0d: rd_valid high with no STORE due", cycle);
      errors++;
    end
  endtask

  task automatic drive(beat_t beat);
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
    if ($urandom_range(0, 49) == 0) begin
      bc_cg_override <= ~bc_cg_override;
    end
    if (beat.valid && beat.op == TILE_STORE && !in_reset) begin
      reads.push_back('{cycle: cycle + READ_LATENCY, data: beat.expected, check: beat.check});
    end
  endtask

  task automatic step();
    @(negedge clk);
    cycle++;
    check_read();
  endtask

  // The last operation is driven to its last phase.
  task automatic run_traffic(int count);
    for (int n = 0; n < count || beats.size() > 0; n++) begin
      step();
      if (beats.size() == 0) begin
        add_operation();
      end
      drive(beats.pop_front());
    end
  endtask

  // Reset in mid-traffic with rd_valid high. STOREs sent during reset must be dropped.
  task automatic reset_tile(int length, bit busy);
    if (busy) begin
      store_all_rows();
      store_all_rows();
    end
    rst_n <= 1'b0;
    in_reset = 1'b1;
    while (reads.size() > 0 && reads[$].cycle > cycle + 1) begin
      void'(reads.pop_back());
    end
    beats.delete();
    for (int r = 0; r < TILE_ROWS; r++) begin
      model_known[r] = 1'b0;
    end
    for (int n = 0; n < length; n++) begin
      beat_t beat;
      step();
      beat = garbage_beat();
      beat.valid = 1'b1;
      beat.op = TILE_STORE;
      drive(beat);
    end
    step();
    rst_n <= 1'b1;
    drive(garbage_beat());
    in_reset = 1'b0;
  endtask

  task automatic drain();
    for (int n = 0; n < READ_LATENCY + 2; n++) begin
      step();
      drive(garbage_beat());
    end
  endtask

  task automatic store_all_rows();
    for (int r = 0; r < TILE_ROWS; r++) begin
      beat_t beat;
      step();
      beat = garbage_beat();
      beat.valid = 1'b1;
      beat.op = TILE_STORE;
      beat.rows = 4'b0001 << r;
      beat.expected = model_row[r];
      beat.check = model_known[r];
      drive(beat);
    end
  endtask

  // WATCHDOG
  initial begin
    #(200000.0 * period_ns);
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // SEQUENCE
  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int r = 0; r < TILE_ROWS; r++) begin
      model_row[r] = '0;
      model_known[r] = 1'b0;
    end
    mopa_count[0] = 0;
    mopa_count[1] = 0;

    reset_tile(4, 1'b0);
    run_traffic(TRAFFIC_BEATS);
    reset_tile(1, 1'b1);
    run_traffic(AFTER_RESET_BEATS);
    store_all_rows();
    drain();

    if (reads.size() != 0) begin
      $error("%0d STORE rows never came out", reads.size());
      errors++;
    end
    $display("lanes %0d, INT8 MOPA %0d, INT16 MOPA %0d, rows checked %0d", LANES, mopa_count[0],
             mopa_count[1], stores_checked);
    if (errors == 0 && stores_checked > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
