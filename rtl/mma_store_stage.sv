// Store row staging and the row-out registers.
module mma_store_stage
  import mma_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                ready_reset_n,
  input  logic                scan_en,
  input  logic                cg_override,

  // ROW FROM THE ROW MUX
  input  logic                row_valid,
  input  logic [VEC_BITS-1:0] row_data,
  input  logic [TAG_BITS-1:0] row_tag,

  // ROW-OUT PORT
  output logic                ro_valid,
  input  logic                ro_ready,
  output logic [VEC_BITS-1:0] ro_data,
  output logic [TAG_BITS-1:0] ro_tag,
  output logic                ro_done,
  output logic                rows_held
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset_n;
  end

  // ROUTING
  // ro_ready comes straight from the pin. It frees the output register in
  // the cycle it is seen, so rows leave one a cycle and none is shown twice.
  // Everything else here is decided from registers, so ro_ready meets only
  // the last gate before the SRAM enables, the pointers and the output
  // register enables.
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] stored_rows;
  logic       read_landing;
  logic       staging_empty;
  logic       read_waiting;
  logic       output_free;
  logic       row_to_output;
  logic       row_to_sram;
  logic       read_now;
  logic       output_load;

  assign staging_empty = (stored_rows == 7'd0) & !read_landing;
  assign rows_held = !staging_empty;
  assign read_waiting = (stored_rows != 7'd0) & !read_landing & !row_valid;

  assign ro_done = ro_valid & ro_ready;
  assign output_free = !ro_valid | ro_ready;
  assign row_to_output = row_valid & staging_empty & output_free;
  assign row_to_sram = row_valid & !(staging_empty & output_free);
  assign read_now = read_waiting & output_free;
  assign output_load = row_to_output | read_landing;

  // STAGING SRAM
  // A read waits on ro_ready from the pin in the same cycle, too late for
  // the gate. The gate opens instead whenever a row arrives or rows wait
  // with no read landing, which holds every access.
  logic                sram_clk;
  logic [VEC_BITS-1:0] sram_read_data;

  mma_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (row_valid | read_waiting | cg_override),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  mma_sram_64x256 u_store_sram (
    .clk        (sram_clk),
    .enable     (row_to_sram | read_now),
    .write      (row_to_sram),
    .address    (row_valid ? write_pointer : read_pointer),
    .write_data (row_data),
    .read_data  (sram_read_data)
  );

  // TAG FLOPS
  // Every row writes its tag at the write pointer, and only a row that goes
  // to the SRAM moves the pointer on. The tag at the read pointer is taken
  // at every edge, so it waits beside the SRAM data when they land.
  logic [TAG_BITS-1:0] tag [STORE_DEPTH];
  logic [TAG_BITS-1:0] landing_tag;

  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (row_valid && (write_pointer == 6'(i))) begin
        tag[i] <= row_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    landing_tag <= tag[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored_rows <= 7'd0;
      read_landing <= 1'b0;
    end else begin
      if (row_to_sram) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 6'd1;
      end
      stored_rows <= stored_rows + 7'(row_to_sram) - 7'(read_now);
      read_landing <= read_now;
    end
  end

  // ROW-OUT REGISTERS
  // A read starts only when the output register is empty after the edge, so
  // the SRAM data always find it free. These registers load through an
  // enable, not a clock gate, to keep the clock at the output pins early.
  always_ff @(posedge clk) begin
    if (read_landing) begin
      ro_data <= sram_read_data;
      ro_tag <= landing_tag;
    end else if (row_to_output) begin
      ro_data <= row_data;
      ro_tag <= row_tag;
    end
  end

  always_ff @(posedge clk) begin
    ro_valid <= ready_reset_n & reset_n & reset_q & (output_load | (ro_valid & !ro_ready));
  end

endmodule
