// 256x32 two-port SRAM

module sdm_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_en,

  // read port A
  input  logic        a_men,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,

  // write port B
  input  logic        b_men,
  input  logic        b_wen,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,

  // BIST port A
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,

  // BIST port B
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_din,

  // registered read data
  output logic [31:0] a_dout_q,
  output logic [31:0] b_dout_q
);

  logic        a_read;
  logic        b_read;
  logic        a_read_q;
  logic        b_read_q;
  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_clk;
  logic        b_clk;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b0),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (32'h0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // note the reads the macro takes at this edge
  assign a_read = bist_en ? (bist_a_men & bist_a_ren) : (a_men & a_ren);
  assign b_read = bist_en ? (bist_b_men & bist_b_ren) : 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_q <= 1'b0;
      b_read_q <= 1'b0;
    end else begin
      a_read_q <= a_read;
      b_read_q <= b_read;
    end
  end

  // register the read data next to the macro
  sdm_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (a_read_q),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  sdm_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (b_read_q),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge a_clk) begin
    a_dout_q <= a_dout;
  end

  always_ff @(posedge b_clk) begin
    b_dout_q <= b_dout;
  end

endmodule
