// Load row staging: input register, SRAM of staged rows and the head row for LOAD.
module mma_load_stage
  import mma_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                ready_reset_n,
  input  logic                scan_en,
  input  logic                cg_override,

  // LOAD PORT
  input  logic                ld_valid,
  output logic                ld_ready,
  input  logic [VEC_BITS-1:0] ld_data,
  input  logic [4:0]          ld_row,

  // OLDEST STAGED ROW
  output logic                head_valid,
  output logic [VEC_BITS-1:0] head_data,
  output logic [4:0]          head_row,
  input  logic                head_pop
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset_n;
  end

  // INPUT REGISTER
  logic                push;
  logic                input_valid;
  logic                input_clk;
  logic [VEC_BITS-1:0] input_data;
  logic [4:0]          input_row;

  assign push = ld_valid & ld_ready;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= push;
    end
  end

  mma_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (push | cg_override),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= ld_data;
    input_row <= ld_row;
  end

  // ROUTING
  // The input register drains at every edge: into the head register when
  // nothing is stored, else into the SRAM, which reads only at a free edge.
  // The SRAM write is decided from registers alone. A row that finds the
  // head register freed by a LOAD at the same edge goes there, and its SRAM
  // copy is left behind the write pointer.
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] stored_rows;
  logic       read_landing;
  logic       staging_empty;
  logic       sram_write;
  logic       read_waiting;
  logic       head_free;
  logic       input_to_head;
  logic       input_to_sram;
  logic       read_now;

  assign staging_empty = (stored_rows == 7'd0) & !read_landing;
  assign sram_write = input_valid & !(staging_empty & !head_valid);
  assign read_waiting = (stored_rows != 7'd0) & !read_landing & !input_valid;

  assign head_free = !head_valid | head_pop;
  assign input_to_head = input_valid & staging_empty & head_free;
  assign input_to_sram = input_valid & !input_to_head;
  assign read_now = read_waiting & head_free;

  // STAGING SRAM
  // A read waits on the LOAD's pop from issue in the same cycle, too late
  // for the gate. The gate opens instead whenever a row arrives or rows
  // wait, which holds every access.
  logic                sram_clk;
  logic [VEC_BITS-1:0] sram_read_data;

  mma_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (input_valid | read_waiting | cg_override),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  mma_sram_64x256 u_load_sram (
    .clk        (sram_clk),
    .enable     (sram_write | read_now),
    .write      (sram_write),
    .address    (input_valid ? write_pointer : read_pointer),
    .write_data (input_data),
    .read_data  (sram_read_data)
  );

  // ROW INDEX FLOPS
  // The index at the read pointer is taken at every edge, so it waits beside
  // the SRAM data when they land.
  logic [4:0] row_index [LOAD_DEPTH];
  logic [4:0] landing_row;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOAD_DEPTH; i++) begin
      if (input_valid && (write_pointer == 6'(i))) begin
        row_index[i] <= input_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    landing_row <= row_index[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored_rows <= 7'd0;
      read_landing <= 1'b0;
    end else begin
      if (input_to_sram) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 6'd1;
      end
      stored_rows <= stored_rows + 7'(input_to_sram) - 7'(read_now);
      read_landing <= read_now;
    end
  end

  // HEAD REGISTER
  // A read is started only when the head register is empty after the edge,
  // so the SRAM data always find it free.
  logic head_clk;

  mma_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (input_to_head | read_landing),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (read_landing) begin
      head_data <= sram_read_data;
      head_row <= landing_row;
    end else begin
      head_data <= input_data;
      head_row <= input_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= input_to_head | read_landing | (head_valid & !head_pop);
    end
  end

  // OCCUPANCY AND READY
  // ld_ready is high while fewer than LOAD_DEPTH rows are held, counted
  // after this edge's push and pop. The count takes the push of the edge
  // before, from the input register, so the pin reaches only the compare.
  logic [6:0] held;                // rows held, less the last edge's push
  logic [6:0] held_now;
  logic       room;

  assign held_now = held + 7'(input_valid);

  always_comb begin
    if (head_pop) begin
      room = !push | (held_now < 7'(LOAD_DEPTH));
    end else begin
      room = push ? (held_now < 7'(LOAD_DEPTH - 1)) : (held_now < 7'(LOAD_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      held <= 7'd0;
    end else begin
      held <= held_now - 7'(head_pop);
    end
  end

  // READ TURN
  // While the head register is free and rows wait in the SRAM, ld_ready
  // falls for one edge, so that the input register drains and the SRAM read
  // starts within two edges under a stream. It never falls two edges running
  // for this reason. With ld_ready already low and a row in the input
  // register, that row is written at this edge and none follows, so no turn
  // is needed. Taking one there would hold a full staging at one row in
  // three edges.
  logic read_turn;
  logic read_turn_last;

  assign read_turn = head_free & (stored_rows != 7'd0) & !read_landing & !read_turn_last
                   & (ld_ready | !input_valid);

  always_ff @(posedge clk) begin
    read_turn_last <= read_turn;
  end

  always_ff @(posedge clk) begin
    ld_ready <= ready_reset_n & reset_n & reset_q & room & !read_turn;
  end

endmodule
