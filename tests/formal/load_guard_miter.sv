module load_guard_miter
  import mma_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                ready_reset_n,
  input  logic                scan_en,
  input  logic                cg_override,
  input  logic                ld_valid,
  input  logic [VEC_BITS-1:0] ld_data,
  input  logic [4:0]          ld_row,
  input  logic                head_pop
);

  // TWO COPIES
  // Both are the frozen RTL here. The proof script mutates u_mutant after
  // reading it.
  logic                reference_ready;
  logic                reference_head_valid;
  logic [VEC_BITS-1:0] reference_head_data;
  logic [4:0]          reference_head_row;
  logic                mutant_ready;
  logic                mutant_head_valid;
  logic [VEC_BITS-1:0] mutant_head_data;
  logic [4:0]          mutant_head_row;

  mma_load_stage u_reference (
    .clk           (clk),
    .reset_n       (reset_n),
    .ready_reset_n (ready_reset_n),
    .scan_en       (scan_en),
    .cg_override   (cg_override),
    .ld_valid      (ld_valid),
    .ld_ready      (reference_ready),
    .ld_data       (ld_data),
    .ld_row        (ld_row),
    .head_valid    (reference_head_valid),
    .head_data     (reference_head_data),
    .head_row      (reference_head_row),
    .head_pop      (head_pop)
  );

  mma_load_stage u_mutant (
    .clk           (clk),
    .reset_n       (reset_n),
    .ready_reset_n (ready_reset_n),
    .scan_en       (scan_en),
    .cg_override   (cg_override),
    .ld_valid      (ld_valid),
    .ld_ready      (mutant_ready),
    .ld_data       (ld_data),
    .ld_row        (ld_row),
    .head_valid    (mutant_head_valid),
    .head_data     (mutant_head_data),
    .head_row      (mutant_head_row),
    .head_pop      (head_pop)
  );

  // START
  // Both copies start from one arbitrary state, with reset_n low at the
  // first edge. reset_q then resets the counters at the second edge.
  logic [1:0] cycle = 2'd0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd2) begin
      cycle <= cycle + 2'd1;
    end
  end

  always_comb begin
    if (cycle == 2'd0) begin
      assume (!reset_n);
    end
  end

  // ISSUE RULE
  // The issue logic pops the staged row only while it is valid, which the
  // contract task proves on mma_issue.
`ifndef NO_POP_RULE
  always_comb begin
    assume (!head_pop || reference_head_valid);
  end
`endif

  // COPY STATE
  // Every register of the two copies and every SRAM word. The proof script
  // turns the clock gates into enables, so their latches are gone. The SRAM
  // output register holds unknown data after an edge without a read, so it
  // is compared only when a read lands.
  logic state_equal;
  logic memory_equal;
  logic index_equal;

  always_comb begin
    memory_equal = 1'b1;
    index_equal = 1'b1;
    for (int i = 0; i < LOAD_DEPTH; i++) begin
      memory_equal &= u_reference.u_load_sram.u_macro.memory[i] == u_mutant.u_load_sram.u_macro.memory[i];
      index_equal &= u_reference.row_index[i] == u_mutant.row_index[i];
    end
  end

  assign state_equal = memory_equal
                     & index_equal
                     & (u_reference.reset_q == u_mutant.reset_q)
                     & (u_reference.input_valid == u_mutant.input_valid)
                     & (u_reference.input_data == u_mutant.input_data)
                     & (u_reference.input_row == u_mutant.input_row)
                     & (u_reference.write_pointer == u_mutant.write_pointer)
                     & (u_reference.read_pointer == u_mutant.read_pointer)
                     & (u_reference.stored_rows == u_mutant.stored_rows)
                     & (u_reference.read_landing == u_mutant.read_landing)
                     & (u_reference.landing_row == u_mutant.landing_row)
                     & (u_reference.head_valid == u_mutant.head_valid)
                     & (u_reference.head_data == u_mutant.head_data)
                     & (u_reference.head_row == u_mutant.head_row)
                     & (u_reference.held == u_mutant.held)
                     & (u_reference.ld_ready == u_mutant.ld_ready)
                     & (u_reference.read_turn_last == u_mutant.read_turn_last)
                     & (!u_reference.read_landing
                        || u_reference.sram_read_data == u_mutant.sram_read_data);

  always_comb begin
    if (cycle == 2'd0) begin
      assume (state_equal);
    end
  end

  // OUTPUTS
  // Compared at every cycle, valid or not.
  always_comb begin
    assert (reference_ready == mutant_ready);
    assert (reference_head_valid == mutant_head_valid);
    assert (reference_head_data == mutant_head_data);
    assert (reference_head_row == mutant_head_row);
  end

  // INDUCTION INVARIANTS
  // held_now counts the rows in the input register, the SRAM, the read in
  // flight and the head register. ld_ready is high only below LOAD_DEPTH of
  // them, so a push never meets the mutated compare with the staging full.
  // Without the pop rule the count can wrap, and only the outputs and the
  // copies' state are compared.
  logic [7:0] rows_in_stage;

  assign rows_in_stage = 8'(u_reference.input_valid) + 8'(u_reference.stored_rows)
                       + 8'(u_reference.read_landing) + 8'(u_reference.head_valid);

  always_comb begin
    assert (state_equal);
`ifndef NO_POP_RULE
    if (cycle == 2'd2) begin
      assert (8'(u_reference.held_now) == rows_in_stage);
      assert (u_reference.held_now <= 7'(LOAD_DEPTH));
      assert (!u_reference.ld_ready || u_reference.held_now < 7'(LOAD_DEPTH));
      assert (!u_reference.read_landing || !u_reference.head_valid);
    end
`endif
  end

endmodule
