// Demapper distance lane

module sdm_lane (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic signed [7:0] in_i,
  input  logic signed [7:0] in_q,
  input  logic signed [7:0] cent_i,
  input  logic signed [7:0] cent_q,
  input  logic [7:0]        weight,
  output logic              out_valid,
  output logic [16:0]       d2,
  output logic [24:0]       metric
);

  logic [2:1] stage_enable;
  logic [2:1] stage_valid;
  logic [2:1] stage_clk;

  assign stage_enable = {stage_valid[1], in_valid};

  // Track symbols through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_enable;
    end
  end

  assign out_valid = stage_valid[2];

  // Gate each stage bank on the valid bit ahead of it
  for (genvar s = 1; s <= 2; s++) begin : g_gate
    sdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // Square the differences
  logic signed [8:0] diff_i;
  logic signed [8:0] diff_q;
  logic [15:0] square_i;
  logic [15:0] square_q;
  logic [15:0] square_i_q;
  logic [15:0] square_q_q;
  logic [7:0] weight_q;

  assign diff_i = in_i - cent_i;
  assign diff_q = in_q - cent_q;
  assign square_i = diff_i * diff_i;
  assign square_q = diff_q * diff_q;

  always_ff @(posedge stage_clk[1]) begin
    square_i_q <= square_i;
    square_q_q <= square_q;
    weight_q <= weight;
  end

  // Sum the squares and apply the ring weight
  logic [16:0] distance;

  assign distance = square_i_q + square_q_q;

  always_ff @(posedge stage_clk[2]) begin
    d2 <= distance;
    metric <= distance * weight_q;
  end

endmodule
