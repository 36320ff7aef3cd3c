// Increment of one 64-bit element from the signed lane products under it.
module mma_tile_element
  import mma_pkg::*;
(
  input  logic                     wide,
  input  logic                     load,
  input  logic [LANES/4-1:0][16:0] product,
  output logic [63:0]              increment
);

  localparam int SLOTS = LANES / 4;       // lanes under a 64-bit element
  localparam int HALF = SLOTS / 2;        // lanes under each 32-bit half
  localparam int LOAD_BITS = 64 / SLOTS;  // load data carried by each lane

  // INT8 SUMS
  logic [31:0] int8_low;
  logic [31:0] int8_high;

  always_comb begin
    int8_low = '0;
    int8_high = '0;
    for (int m = 0; m < HALF; m++) begin
      int8_low = int8_low + 32'(signed'(product[m]));
      int8_high = int8_high + 32'(signed'(product[HALF+m]));
    end
  end

  // INT16 SUM
  // Lane m forms the byte product of role m mod 4: low by low, low by high, high by low, high by high.
  logic [33:0] int16_sum;

  always_comb begin
    int16_sum = '0;
    for (int m = 0; m < SLOTS; m++) begin
      int16_sum = int16_sum + (34'(signed'(product[m])) << (8 * ((m % 4) / 2 + m % 2)));
    end
  end

  // LOAD DATA
  logic [63:0] load_data;

  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      load_data[LOAD_BITS*m +: LOAD_BITS] = product[m][LOAD_BITS-1:0];
    end
  end

  // INCREMENT
  always_comb begin
    if (load) begin
      increment = load_data;
    end else if (wide) begin
      increment = 64'(signed'(int16_sum));
    end else begin
      increment = {int8_high, int8_low};
    end
  end

endmodule
