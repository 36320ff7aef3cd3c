// Scan-shift testbench that loads a walking bit and a random pattern through every chain of a netlist.
`timescale 1ns / 1ps

module scan_tb;

  parameter int BITS = 4;

  // SETTINGS
  // The expected length of each chain comes as one decimal number a line, in
  // the order of the scan port bits.
  real period = 10.0;
  int setup_cycles = 2;
  int seed = 1;
  string chains_file;
  int length [BITS];
  int longest;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [BITS-1:0] scan_in = '0;
  logic [BITS-1:0] scan_out;

  `include "scan_dut.svh"

  // SCAN ENABLE PROTOCOL
  // The layout times scan_en with a two-cycle setup exception, so every clock
  // edge must come at least two periods after scan_en last changed.
  real scan_en_changed = 0.0;
  int protocol_errors = 0;

  always @(scan_en) begin
    scan_en_changed = $realtime;
  end

  always @(posedge clk) begin
    if ($realtime - scan_en_changed < 2.0 * period) begin
      $display("SCAN FAIL: clock edge at %0.1f ns came %0.1f ns after scan_en changed, under two periods",
               $realtime, $realtime - scan_en_changed);
      protocol_errors++;
    end
  end

  // SCAN INPUT PROTOCOL
  // The top times scan_in with a two-cycle setup exception in functional
  // mode, so scan_in must settle two functional periods before any edge.
  localparam real FUNCTIONAL_PERIOD = 0.6896;
  real scan_in_changed = 0.0;

  always @(posedge clk) begin
    if ($realtime - scan_in_changed < 2.0 * FUNCTIONAL_PERIOD) begin
      $display("SCAN FAIL: clock edge at %0.1f ns came %0.3f ns after scan_in changed, under two functional periods",
               $realtime, $realtime - scan_in_changed);
      protocol_errors++;
    end
  end

  // PATTERNS
  // Each load is a lone bit in a field of its inverse, long enough to clear
  // the longest chain, then a random stretch as long again, then a flush.
  logic [BITS-1:0] sent [];
  logic [BITS-1:0] seen [];
  int cycles;

  function automatic void make_pattern(bit lone);
    cycles = 3 * longest + 65;
    sent = new[cycles];
    seen = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < BITS; chain++) begin
        if (cycle == 0) begin
          sent[cycle][chain] = lone;
        end else if (cycle <= longest) begin
          sent[cycle][chain] = !lone;
        end else begin
          sent[cycle][chain] = 1'($urandom);
        end
      end
    end
  endfunction

  // CLOCKING
  // Inputs change and outputs are sampled while the clock is low, half a
  // period ahead of each rising edge.
  task automatic clock_cycle();
    #(period / 2.0) clk = 1'b1;
    #(period / 2.0) clk = 1'b0;
  endtask

  task automatic change_scan_en(bit value);
    scan_en = value;
    repeat (setup_cycles) #(period);
  endtask

  task automatic shift();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      seen[cycle] = scan_out;
      if (scan_in !== sent[cycle]) begin
        scan_in_changed = $realtime;
      end
      scan_in = sent[cycle];
      clock_cycle();
    end
  endtask

  // CHECK
  // A chain of n flops shows at each cycle the bit sent n cycles earlier,
  // inverted when n is odd, since every flop keeps the inverse of its input.
  function automatic int first_mismatch(int chain, int delay, bit invert);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ invert)) begin
        return cycle;
      end
    end
    return -1;
  endfunction

  function automatic bit shifts_as(int chain, int delay, bit invert);
    return first_mismatch(chain, delay, invert) < 0;
  endfunction

  function automatic int check_load(string name);
    int failed = 0;
    for (int chain = 0; chain < BITS; chain++) begin
      bit invert = 1'(length[chain] % 2);
      if (!shifts_as(chain, length[chain], invert)) begin
        string found = "no length or polarity fits, so the chain is broken";
        for (int delay = 0; delay <= 2 * longest; delay++) begin
          if (shifts_as(chain, delay, 1'b0) || shifts_as(chain, delay, 1'b1)) begin
            found = $sformatf("it shifts as %0d flops, %s", delay,
                              shifts_as(chain, delay, 1'b1) ? "inverting" : "not inverting");
            break;
          end
        end
        $display("SCAN FAIL: %s load, chain %0d: expected %0d flops, %s, first differs at cycle %0d; %s", name,
                 chain, length[chain], invert ? "inverting" : "not inverting",
                 first_mismatch(chain, length[chain], invert), found);
        failed++;
      end
    end
    return failed;
  endfunction

  // SEQUENCE
  // Load a walking one, capture once, then load a walking zero behind the
  // captured state.
  initial begin
    int failed = 0;
    int file;
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("setup_cycles=%d", setup_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("SCAN FAIL: no +chains= file of chain lengths");
      $finish;
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", chains_file);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < BITS; chain++) begin
      string line;
      int value = 0;
      void'($fgets(line, file));
      if ($sscanf(line, "%d", value) != 1 || value < 1) begin
        $display("SCAN FAIL: %s gives no length for chain %0d", chains_file, chain);
        $finish;
      end
      length[chain] = value;
      longest = value > longest ? value : longest;
    end
    $fclose(file);

    change_scan_en(1'b1);
    make_pattern(1'b1);
    shift();
    failed += check_load("first");

    change_scan_en(1'b0);
    clock_cycle();
    change_scan_en(1'b1);

    make_pattern(1'b0);
    shift();
    failed += check_load("second");

    if (failed == 0 && protocol_errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d to %0d flops, two loads of %0d cycles", BITS,
               length.min()[0], longest, cycles);
    end else begin
      $display("SCAN FAIL: %0d chain loads and %0d clock edges failed", failed, protocol_errors);
    end
    $finish;
  end

endmodule
