// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 65536;

  logic        clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  int length [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  int errors [CHAINS];
  int cycles;
  int seed;

  primdist dut (
    .core_clk(clk), .axi_clk(clk), .core_rst_n(1'b1), .axi_rst_n(1'b1),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Both clocks shift at 10 ns, edge-aligned
  always #5 clk = ~clk;

  `include "chain_lengths.svh"

  initial begin
    int longest;
    int passed;
    int failed;
    bit expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) longest = length[chain] > longest ? length[chain] : longest;
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) $fatal(1, "scan shift: chains longer than %0d flops", MAX_CYCLES - MARGIN);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("scan shift: %0d cycles, longest chain %0d, seed %0d", cycles, longest, seed);

    // Drive each chain with its own random pattern on falling edges, and compare
    // scan_out one cycle later. Every flop inverts, so an odd chain returns the complement.
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = $random(seed) & 1;
        scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          expected = pattern[chain][cycle - length[chain] + 1] ^ (length[chain] % 2);
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("scan shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors[chain]++;
          end
        end
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("scan shift: chain %0d PASS (%0d flops)", chain, length[chain]);
        passed++;
      end else begin
        $display("scan shift: chain %0d FAIL (%0d flops, %0d mismatches)", chain, length[chain], errors[chain]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
