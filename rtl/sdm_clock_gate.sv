// Clock gate

module sdm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule

// Clock gate of registers with a reset
// The gate is also open while rst_n is low, so that the registers behind it see clock edges
// under their reset and start from their reset values whatever state the flops powered up in.
// A simulator applies an asynchronous reset at its falling edge or at a clock edge, and a reset
// synchronizer that powers up low gives no falling edge.

module sdm_clock_gate_rst (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable | ~rst_n),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
