// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam int PATTERN = 256;
  localparam real PERIOD = 40.0;

  logic       tester_clk = 1'b0;
  logic       scan_en = 1'b1;
  logic       scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  int longest;
  int errors = 0;
  int checked [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];

  // Both clocks come from one tester clock in shift
  sdm dut (
    .core_clk   (tester_clk),
    .cfg_clk    (tester_clk),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) tester_clk = ~tester_clk;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      checked[c] = 0;
      for (int b = 0; b < PATTERN; b++) begin
        pattern[c][b] = $urandom_range(1, 0);
      end
      if (CHAIN_LENGTH[c] > longest) longest = CHAIN_LENGTH[c];
      $display("scan_shift: chain %0d, %0d flops", c, CHAIN_LENGTH[c]);
    end

    // Shift the pattern in, then zeros until the longest chain has given it all back
    for (int cycle = 0; cycle < longest + PATTERN + 2; cycle++) begin
      @(negedge tester_clk);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = cycle < PATTERN ? pattern[c][cycle] : 1'b0;
      end

      // Compare each chain's output with the bit it took CHAIN_LENGTH cycles ago
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        automatic int sent = cycle - CHAIN_LENGTH[c];
        automatic logic expected;
        if (sent < 0) continue;
        expected = (sent < PATTERN ? pattern[c][sent] : 1'b0) ^ CHAIN_INVERTED[c];
        if (scan_out[c] !== expected) begin
          if (errors < 20) begin
            $display("scan_shift: chain %0d cycle %0d gave %b, expected %b", c, cycle, scan_out[c], expected);
          end
          errors++;
        end
        checked[c]++;
      end
      if (cycle % 200 == 0) $display("scan_shift: cycle %0d", cycle);
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_shift: chain %0d checked %0d bits", c, checked[c]);
    end
    if (errors) begin
      $error("scan_shift: FAIL, %0d bits wrong", errors);
    end else begin
      $display("scan_shift: PASS, every chain gives its pattern back after exactly its length");
    end
    $finish;
  end

endmodule
