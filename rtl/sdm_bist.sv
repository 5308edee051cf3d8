// SRAM test port

module sdm_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BIST pins
  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic        bist_port,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_dout,

  // shared to every memory
  output logic        test_mode,
  output logic        test_wen,
  output logic        test_ren,
  output logic [7:0]  test_addr,
  output logic [31:0] test_din,

  // memory enables, one per memory and port
  output logic        point_a_men,
  output logic        point_b_men,
  output logic        hits_a_men,
  output logic        hits_b_men,
  output logic        sym_a_men,
  output logic        sym_b_men,
  output logic        llr_low_a_men,
  output logic        llr_low_b_men,
  output logic        llr_high_a_men,
  output logic        llr_high_b_men,

  // registered read data of every memory and port
  input  logic [31:0] point_a_dout_q,
  input  logic [31:0] point_b_dout_q,
  input  logic [15:0] hits_a_dout_q,
  input  logic [15:0] hits_b_dout_q,
  input  logic [31:0] sym_a_dout_q,
  input  logic [31:0] sym_b_dout_q,
  input  logic [31:0] llr_low_a_dout_q,
  input  logic [31:0] llr_low_b_dout_q,
  input  logic [31:0] llr_high_a_dout_q,
  input  logic [31:0] llr_high_b_dout_q
);

  logic        pin_load;
  logic        pin_clk;
  logic        men_q;
  logic [2:0]  sel_q;
  logic        port_q;
  logic        access;
  logic        read_sram;
  logic        read_dout;
  logic [3:0]  target_sram;
  logic [3:0]  target_dout;
  logic [31:0] selected;
  logic        dout_clk;
  logic        target_load;
  logic        target_sram_clk;
  logic        target_dout_clk;

  // take the pins, the data only with an access
  assign pin_load = bist_en & bist_men;

  sdm_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pin_load),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    sel_q     <= bist_sel;
    port_q    <= bist_port;
    test_addr <= bist_addr;
    test_din  <= bist_din;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_mode <= 1'b0;
      men_q     <= 1'b0;
      test_wen  <= 1'b0;
      test_ren  <= 1'b0;
    end else begin
      test_mode <= bist_en;
      men_q     <= pin_load;
      test_wen  <= bist_wen;
      test_ren  <= bist_ren;
    end
  end

  // steer the enable to the selected memory and port
  assign access = test_mode & men_q;

  assign point_a_men    = access & (sel_q == 3'd0) & ~port_q;
  assign point_b_men    = access & (sel_q == 3'd0) & port_q;
  assign hits_a_men     = access & (sel_q == 3'd1) & ~port_q;
  assign hits_b_men     = access & (sel_q == 3'd1) & port_q;
  assign sym_a_men      = access & (sel_q == 3'd2) & ~port_q;
  assign sym_b_men      = access & (sel_q == 3'd2) & port_q;
  assign llr_low_a_men  = access & (sel_q == 3'd3) & ~port_q;
  assign llr_low_b_men  = access & (sel_q == 3'd3) & port_q;
  assign llr_high_a_men = access & (sel_q == 3'd4) & ~port_q;
  assign llr_high_b_men = access & (sel_q == 3'd4) & port_q;

  // follow a read through the macro and its output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sram <= 1'b0;
      read_dout <= 1'b0;
    end else begin
      read_sram <= access & test_ren;
      read_dout <= read_sram;
    end
  end

  // the read's target, through a clock gate on each load
  assign target_load = access & test_ren;

  sdm_clock_gate u_target_sram_gate (
    .clk         (clk),
    .enable      (target_load),
    .test_enable (scan_en),
    .gated_clk   (target_sram_clk)
  );

  always_ff @(posedge target_sram_clk) begin
    target_sram <= {sel_q, port_q};
  end

  sdm_clock_gate u_target_dout_gate (
    .clk         (clk),
    .enable      (read_sram),
    .test_enable (scan_en),
    .gated_clk   (target_dout_clk)
  );

  always_ff @(posedge target_dout_clk) begin
    target_dout <= target_sram;
  end

  // return the selected word, zero for the unused selections
  always_comb begin
    case (target_dout)
      4'b000_0: selected = point_a_dout_q;
      4'b000_1: selected = point_b_dout_q;
      4'b001_0: selected = {16'd0, hits_a_dout_q};
      4'b001_1: selected = {16'd0, hits_b_dout_q};
      4'b010_0: selected = sym_a_dout_q;
      4'b010_1: selected = sym_b_dout_q;
      4'b011_0: selected = llr_low_a_dout_q;
      4'b011_1: selected = llr_low_b_dout_q;
      4'b100_0: selected = llr_high_a_dout_q;
      4'b100_1: selected = llr_high_b_dout_q;
      default:  selected = 32'd0;
    endcase
  end

  sdm_clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (read_dout),
    .test_enable (scan_en),
    .gated_clk   (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    bist_dout <= selected;
  end

endmodule
