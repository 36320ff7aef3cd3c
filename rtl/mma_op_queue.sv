// Operand queue: input register, write-pairing buffer, SRAM store and head buffer.
module mma_op_queue
  import mma_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 ready_reset_n,
  input  logic                 scan_en,
  input  logic                 cg_override,

  // OPERAND PORT
  input  logic                 op_valid,
  output logic                 op_ready,
  input  logic [VEC_BITS-1:0]  op_col,
  input  logic [VEC_BITS-1:0]  op_row,
  input  logic [PRED_BITS-1:0] op_col_pred,
  input  logic [PRED_BITS-1:0] op_row_pred,
  input  logic [CMD_BITS-1:0]  op_cmd,

  // QUEUE HEAD
  output logic                 head_valid,
  output logic                 head_is_load,     // decoded early for the issue checks
  output logic                 head_to_row_out,
  output logic [CMD_BITS-1:0]  head_cmd,
  output logic [VEC_BITS-1:0]  head_col,
  output logic [VEC_BITS-1:0]  head_row,
  output logic [PRED_BITS-1:0] head_col_pred,
  output logic [PRED_BITS-1:0] head_row_pred,
  input  logic                 head_pop
);

  localparam int HALF_BITS = VEC_BITS / 2;
  localparam int SIDE_PRED_BITS = 2 * PRED_BITS;
  localparam int HEAD_SLOTS = 4;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset_n;
  end

  // INPUT REGISTER
  logic                      push;
  logic                      input_valid;
  logic                      input_clk;
  logic [VEC_BITS-1:0]       input_col;
  logic [VEC_BITS-1:0]       input_row;
  logic [SIDE_PRED_BITS-1:0] input_pred;      // row predicate over column predicate
  logic [CMD_BITS-1:0]       input_cmd;
  logic                      input_is_load;
  logic                      input_to_row_out;

  assign push = op_valid & op_ready;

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
    input_col <= op_col;
    input_row <= op_row;
    input_pred <= {op_row_pred, op_col_pred};
    input_cmd <= op_cmd;
    input_is_load <= op_cmd[OPCODE_MSB:OPCODE_LSB] == OP_LOAD;
    input_to_row_out <= (op_cmd[OPCODE_MSB:OPCODE_LSB] == OP_STORE) | (op_cmd[OPCODE_MSB:OPCODE_LSB] == OP_STATUS);
  end

  // STATE
  logic [1:0]                pair_valid;      // bit 1 set only with bit 0
  logic [VEC_BITS-1:0]       even_col;
  logic [VEC_BITS-1:0]       even_row;
  logic [SIDE_PRED_BITS-1:0] even_pred;
  logic [CMD_BITS-1:0]       even_cmd;
  logic [VEC_BITS-1:0]       odd_col;
  logic [VEC_BITS-1:0]       odd_row;

  logic [5:0]                write_word;
  logic [5:0]                read_word;
  logic [5:0]                landing_word;
  logic [6:0]                stored_words;
  logic                      read_landing;    // SRAM read data arrive at the next edge
  logic                      odd_landing;     // odd entry's command arrives at the next edge

  logic [1:0]                head_write;
  logic [1:0]                head_read;
  logic [2:0]                head_count;
  logic [HEAD_SLOTS-1:0]     side_ready;
  logic [1:0]                odd_slot;
  logic [VEC_BITS-1:0]       slot_col [HEAD_SLOTS];
  logic [VEC_BITS-1:0]       slot_row [HEAD_SLOTS];
  logic [SIDE_PRED_BITS-1:0] slot_pred [HEAD_SLOTS];
  logic [CMD_BITS-1:0]       slot_cmd [HEAD_SLOTS];
  logic [HEAD_SLOTS-1:0]     slot_is_load;
  logic [HEAD_SLOTS-1:0]     slot_to_row_out;

  logic [7:0]                held;            // entries held, less the last edge's push

  // ROUTING
  // The SRAM and pairing buffer controls come from registers alone, so they
  // never wait on the issue logic. An input entry goes into the head buffer
  // only when nothing older is stored or paired.
  logic path_clear;
  logic bypass;                   // registered: the input register is the queue head
  logic head_room;
  logic input_to_head;
  logic input_kept;
  logic pair_to_head;
  logic read_now;
  logic input_to_store;
  logic pair_write;
  logic input_to_even;
  logic input_to_odd;
  logic ring_pop;

  assign path_clear = (stored_words == 7'd0) & !read_landing & !pair_valid[0];
  assign head_room = head_count != 3'(HEAD_SLOTS);

  // An entry that issues straight from the input register is still written
  // into the free head slot, which is then not taken.
  assign input_to_head = input_valid & path_clear & head_room;
  assign input_kept = input_to_head & !(bypass & head_pop);
  assign pair_to_head = pair_valid[0] & !pair_valid[1] & (stored_words == 7'd0) & !read_landing & head_room;
  assign read_now = (stored_words != 7'd0) & !read_landing & (head_count <= 3'(HEAD_SLOTS - 2));
  assign input_to_store = input_valid & !input_to_head;

  assign pair_write = pair_valid[1] | (pair_valid[0] & input_to_store & !pair_to_head & !read_now);
  assign input_to_even = input_to_store & (!pair_valid[0] | pair_to_head | pair_valid[1]);
  assign input_to_odd = input_to_store & pair_valid[0] & !pair_valid[1] & !pair_to_head & read_now;

  assign ring_pop = head_pop & !bypass;

  // PAIRING BUFFER
  logic even_next;

  assign even_next = input_to_even | (pair_valid[0] & !pair_write & !pair_to_head);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      pair_valid <= 2'b00;
    end else begin
      pair_valid[0] <= even_next;
      pair_valid[1] <= input_to_odd;
    end
  end

  // The odd slot keeps vectors only. Its entry always goes to the SRAM, and
  // its predicates and command are already in their files.
  logic even_clk;
  logic odd_clk;

  mma_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (input_to_even),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  mma_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (input_to_odd),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_col <= input_col;
    even_row <= input_row;
    even_pred <= input_pred;
    even_cmd <= input_cmd;
  end

  always_ff @(posedge odd_clk) begin
    odd_col <= input_col;
    odd_row <= input_row;
  end

  // VECTOR SRAMS
  // A word holds two entries: the even one in the low half of each macro.
  logic [VEC_BITS-1:0] write_odd_col;
  logic [VEC_BITS-1:0] write_odd_row;
  logic                sram_enable;
  logic [5:0]          sram_address;
  logic [VEC_BITS-1:0] col_west_read;
  logic [VEC_BITS-1:0] col_east_read;
  logic [VEC_BITS-1:0] row_west_read;
  logic [VEC_BITS-1:0] row_east_read;

  assign write_odd_col = pair_valid[1] ? odd_col : input_col;
  assign write_odd_row = pair_valid[1] ? odd_row : input_row;
  assign sram_enable = read_now | pair_write;
  assign sram_address = pair_write ? write_word : read_word;

  // Each macro has a clock gate of its own beside it, on the access term,
  // which comes from registers.
  logic [3:0] sram_clk;

  generate
    for (genvar m = 0; m < 4; m++) begin : g_sram_clock
      mma_clock_gate u_gate (
        .clk         (clk),
        .enable      (sram_enable | cg_override),
        .test_enable (scan_en),
        .gated_clk   (sram_clk[m])
      );
    end
  endgenerate

  mma_sram_64x256 u_col_w (
    .clk        (sram_clk[0]),
    .enable     (sram_enable),
    .write      (pair_write),
    .address    (sram_address),
    .write_data ({write_odd_col[HALF_BITS-1:0], even_col[HALF_BITS-1:0]}),
    .read_data  (col_west_read)
  );

  mma_sram_64x256 u_col_e (
    .clk        (sram_clk[1]),
    .enable     (sram_enable),
    .write      (pair_write),
    .address    (sram_address),
    .write_data ({write_odd_col[VEC_BITS-1:HALF_BITS], even_col[VEC_BITS-1:HALF_BITS]}),
    .read_data  (col_east_read)
  );

  mma_sram_64x256 u_row_w (
    .clk        (sram_clk[2]),
    .enable     (sram_enable),
    .write      (pair_write),
    .address    (sram_address),
    .write_data ({write_odd_row[HALF_BITS-1:0], even_row[HALF_BITS-1:0]}),
    .read_data  (row_west_read)
  );

  mma_sram_64x256 u_row_e (
    .clk        (sram_clk[3]),
    .enable     (sram_enable),
    .write      (pair_write),
    .address    (sram_address),
    .write_data ({write_odd_row[VEC_BITS-1:HALF_BITS], even_row[VEC_BITS-1:HALF_BITS]}),
    .read_data  (row_east_read)
  );

  // PREDICATE AND COMMAND FILES
  // An entry is written at its SRAM slot as it leaves the input register. The
  // even entry of a word is read with the vectors and the odd one an edge later.
  logic [5:0]                file_word;
  logic                      file_half;
  logic                      file_read;
  logic [6:0]                file_read_address;
  logic [SIDE_PRED_BITS-1:0] file_pred;
  logic [CMD_BITS-1:0]       file_cmd;

  assign file_word = pair_valid[1] ? write_word + 6'd1 : write_word;
  assign file_half = pair_valid[0] & !pair_valid[1] & !pair_to_head;
  assign file_read = read_now | read_landing;
  assign file_read_address = read_now ? {read_word, 1'b0} : {landing_word, 1'b1};

  // Write and read clocks of both files, gated apart.
  logic pred_write_clk;
  logic pred_read_clk;
  logic cmd_write_clk;
  logic cmd_read_clk;

  mma_clock_gate u_pred_write_gate (
    .clk         (clk),
    .enable      (input_to_store | cg_override),
    .test_enable (scan_en),
    .gated_clk   (pred_write_clk)
  );

  mma_clock_gate u_pred_read_gate (
    .clk         (clk),
    .enable      (file_read | cg_override),
    .test_enable (scan_en),
    .gated_clk   (pred_read_clk)
  );

  mma_clock_gate u_cmd_write_gate (
    .clk         (clk),
    .enable      (input_to_store | cg_override),
    .test_enable (scan_en),
    .gated_clk   (cmd_write_clk)
  );

  mma_clock_gate u_cmd_read_gate (
    .clk         (clk),
    .enable      (file_read | cg_override),
    .test_enable (scan_en),
    .gated_clk   (cmd_read_clk)
  );

  mma_rf_128x64 #(
    .WIDTH (SIDE_PRED_BITS)
  ) u_pred_file (
    .write_clk     (pred_write_clk),
    .write_enable  (input_to_store),
    .write_address ({file_word, file_half}),
    .write_data    (input_pred),
    .read_clk      (pred_read_clk),
    .read_enable   (file_read),
    .read_address  (file_read_address),
    .read_data     (file_pred)
  );

  mma_rf_128x64 #(
    .WIDTH (CMD_BITS)
  ) u_cmd_file (
    .write_clk     (cmd_write_clk),
    .write_enable  (input_to_store),
    .write_address ({file_word, file_half}),
    .write_data    (input_cmd),
    .read_clk      (cmd_read_clk),
    .read_enable   (file_read),
    .read_address  (file_read_address),
    .read_data     (file_cmd)
  );

  // SRAM POINTERS
  logic [6:0] stored_next;

  assign stored_next = stored_words + 7'(pair_write) - 7'(read_now);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      write_word <= 6'd0;
      read_word <= 6'd0;
      landing_word <= 6'd0;
      stored_words <= 7'd0;
      read_landing <= 1'b0;
      odd_landing <= 1'b0;
    end else begin
      if (pair_write) begin
        write_word <= write_word + 6'd1;
      end
      if (read_now) begin
        read_word <= read_word + 6'd1;
        landing_word <= read_word;
      end
      stored_words <= stored_next;
      read_landing <= read_now;
      odd_landing <= read_landing;
    end
  end

  // HEAD BUFFER
  // Four slots in a ring. An SRAM word lands in two slots at once, and the
  // pairing buffer or the input register fill one slot when nothing is stored.
  logic [VEC_BITS-1:0]       read_even_col;
  logic [VEC_BITS-1:0]       read_even_row;
  logic [VEC_BITS-1:0]       read_odd_col;
  logic [VEC_BITS-1:0]       read_odd_row;
  logic                      fill;
  logic [VEC_BITS-1:0]       fill_col;
  logic [VEC_BITS-1:0]       fill_row;
  logic [SIDE_PRED_BITS-1:0] fill_pred;
  logic [CMD_BITS-1:0]       fill_cmd;
  logic [1:0]                head_next_write;

  assign read_even_col = {col_east_read[HALF_BITS-1:0], col_west_read[HALF_BITS-1:0]};
  assign read_even_row = {row_east_read[HALF_BITS-1:0], row_west_read[HALF_BITS-1:0]};
  assign read_odd_col = {col_east_read[VEC_BITS-1:HALF_BITS], col_west_read[VEC_BITS-1:HALF_BITS]};
  assign read_odd_row = {row_east_read[VEC_BITS-1:HALF_BITS], row_west_read[VEC_BITS-1:HALF_BITS]};

  assign fill = input_to_head | pair_to_head;
  assign fill_col = pair_to_head ? even_col : input_col;
  assign fill_row = pair_to_head ? even_row : input_row;
  assign fill_pred = pair_to_head ? even_pred : input_pred;
  assign fill_cmd = pair_to_head ? even_cmd : input_cmd;
  assign head_next_write = head_write + 2'd1;

  logic [HEAD_SLOTS-1:0] landing_even;
  logic [HEAD_SLOTS-1:0] landing_odd;
  logic [HEAD_SLOTS-1:0] fill_slot;
  logic [HEAD_SLOTS-1:0] side_from_file;

  generate
    for (genvar k = 0; k < HEAD_SLOTS; k++) begin : g_slot
      logic vector_clk;
      logic side_clk;

      assign landing_even[k] = read_landing & (head_write == 2'(k));
      assign landing_odd[k] = read_landing & (head_next_write == 2'(k));
      assign fill_slot[k] = fill & (head_write == 2'(k));
      assign side_from_file[k] = landing_even[k] | (odd_landing & (odd_slot == 2'(k)));

      mma_clock_gate u_vector_gate (
        .clk         (clk),
        .enable      (landing_even[k] | landing_odd[k] | fill_slot[k]),
        .test_enable (scan_en),
        .gated_clk   (vector_clk)
      );

      mma_clock_gate u_side_gate (
        .clk         (clk),
        .enable      (side_from_file[k] | fill_slot[k]),
        .test_enable (scan_en),
        .gated_clk   (side_clk)
      );

      logic [VEC_BITS-1:0]       col;
      logic [VEC_BITS-1:0]       row;
      logic [SIDE_PRED_BITS-1:0] pred;
      logic [CMD_BITS-1:0]       cmd;

      always_ff @(posedge vector_clk) begin
        if (landing_even[k]) begin
          col <= read_even_col;
          row <= read_even_row;
        end else if (landing_odd[k]) begin
          col <= read_odd_col;
          row <= read_odd_row;
        end else begin
          col <= fill_col;
          row <= fill_row;
        end
      end

      logic [CMD_BITS-1:0] side_cmd;
      logic                is_load;
      logic                to_row_out;

      assign side_cmd = side_from_file[k] ? file_cmd : fill_cmd;

      always_ff @(posedge side_clk) begin
        pred <= side_from_file[k] ? file_pred : fill_pred;
        cmd <= side_cmd;
        is_load <= side_cmd[OPCODE_MSB:OPCODE_LSB] == OP_LOAD;
        to_row_out <= (side_cmd[OPCODE_MSB:OPCODE_LSB] == OP_STORE) | (side_cmd[OPCODE_MSB:OPCODE_LSB] == OP_STATUS);
      end

      assign slot_col[k] = col;
      assign slot_row[k] = row;
      assign slot_pred[k] = pred;
      assign slot_cmd[k] = cmd;
      assign slot_is_load[k] = is_load;
      assign slot_to_row_out[k] = to_row_out;
    end
  endgenerate

  logic [2:0] head_count_next;

  assign head_count_next = head_count + (read_landing ? 3'd2 : 3'(input_kept | pair_to_head)) - 3'(ring_pop);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      head_write <= 2'd0;
      head_read <= 2'd0;
      head_count <= 3'd0;
      side_ready <= '0;
      odd_slot <= 2'd0;
      bypass <= 1'b1;
    end else begin
      if (read_landing) begin
        head_write <= head_write + 2'd2;
        odd_slot <= head_next_write;
      end else if (input_kept | pair_to_head) begin
        head_write <= head_next_write;
      end
      if (ring_pop) begin
        head_read <= head_read + 2'd1;
      end
      head_count <= head_count_next;
      side_ready <= (side_ready & ~landing_odd) | side_from_file | fill_slot;
      bypass <= (head_count_next == 3'd0) & (stored_next == 7'd0) & !read_now & !even_next;
    end
  end

  // HEAD
  assign head_valid = bypass ? input_valid : ((head_count != 3'd0) & side_ready[head_read]);
  assign head_is_load = bypass ? input_is_load : slot_is_load[head_read];
  assign head_to_row_out = bypass ? input_to_row_out : slot_to_row_out[head_read];
  assign head_cmd = bypass ? input_cmd : slot_cmd[head_read];
  assign head_col = bypass ? input_col : slot_col[head_read];
  assign head_row = bypass ? input_row : slot_row[head_read];
  assign head_col_pred = bypass ? input_pred[PRED_BITS-1:0] : slot_pred[head_read][PRED_BITS-1:0];
  assign head_row_pred = bypass ? input_pred[SIDE_PRED_BITS-1:PRED_BITS] : slot_pred[head_read][SIDE_PRED_BITS-1:PRED_BITS];

  // OCCUPANCY AND READY
  // op_ready is high while fewer than QUEUE_DEPTH entries are held, counted
  // after this edge's push and pop. The count takes the push of the edge
  // before, from the input register, so the pin reaches only the compare.
  logic [7:0] held_now;
  logic       room;

  assign held_now = held + 8'(input_valid);

  always_comb begin
    if (head_pop) begin
      room = !push | (held_now < 8'(QUEUE_DEPTH));
    end else begin
      room = push ? (held_now < 8'(QUEUE_DEPTH - 1)) : (held_now < 8'(QUEUE_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      held <= 8'd0;
    end else begin
      held <= held_now - 8'(head_pop);
    end
  end

  always_ff @(posedge clk) begin
    op_ready <= ready_reset_n & reset_n & reset_q & room;
  end

endmodule
