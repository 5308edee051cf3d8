// Demapper decision and LLR unit

module sdm_llr #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [LANES-1:0][24:0] metric,
  input  logic [LANES-1:0][16:0] d2,
  input  logic [LANES-1:0][6:0]  label,
  input  logic [LANES-1:0][6:0]  cand_index,
  input  logic [LANES-1:0][2:0]  cand_ring,
  input  logic [2:0]             bits,
  input  logic [4:0]             llr_shift,
  output logic                   dec_valid,
  output logic [6:0]             dec_index,
  output logic [2:0]             dec_ring,
  output logic [16:0]            dec_d2,
  output logic                   llr_valid,
  output logic [41:0]            llr_word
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

  assign dec_valid = stage_valid[1];
  assign llr_valid = stage_valid[2];

  // Gate each stage bank on the valid bit ahead of it
  for (genvar s = 1; s <= 2; s++) begin : g_gate
    sdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // Compare every pair of lanes once for all minima
  logic [LANES-1:0][LANES-1:0] beats;

  for (genvar a = 0; a < LANES; a++) begin : g_row
    for (genvar b = 0; b < LANES; b++) begin : g_col
      if (a < b) begin : g_before
        assign beats[a][b] = metric[a] <= metric[b];
      end else if (a > b) begin : g_after
        assign beats[a][b] = !beats[b][a];
      end else begin : g_self
        assign beats[a][b] = 1'b1;
      end
    end
  end

  // Pick the least metric with the lowest lane on a tie
  logic [LANES-1:0] decided;
  logic [6:0] decided_index;
  logic [2:0] decided_ring;
  logic [16:0] decided_d2;

  always_comb begin
    decided_index = '0;
    decided_ring = '0;
    decided_d2 = '0;
    for (int a = 0; a < LANES; a++) begin
      decided[a] = &beats[a];
      if (decided[a]) begin
        decided_index = decided_index | cand_index[a];
        decided_ring = decided_ring | cand_ring[a];
        decided_d2 = decided_d2 | d2[a];
      end
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    dec_index <= decided_index;
    dec_ring <= decided_ring;
    dec_d2 <= decided_d2;
  end

  // Least metric per bit among lanes with the bit set and clear
  logic [6:0][24:0] least_set_q;
  logic [6:0][24:0] least_clear_q;
  logic [6:0] any_set_q;
  logic [6:0] any_clear_q;

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_least
    logic [LANES-1:0] is_set;
    logic [LANES-1:0] win_set;
    logic [LANES-1:0] win_clear;
    logic [24:0] least_set;
    logic [24:0] least_clear;

    always_comb begin
      least_set = '0;
      least_clear = '0;
      for (int a = 0; a < LANES; a++) begin
        is_set[a] = label[a][bit_index];
      end
      for (int a = 0; a < LANES; a++) begin
        win_set[a] = is_set[a];
        win_clear[a] = !is_set[a];
        for (int b = 0; b < LANES; b++) begin
          if (b != a) begin
            win_set[a] = win_set[a] & (!is_set[b] | beats[a][b]);
            win_clear[a] = win_clear[a] & (is_set[b] | beats[a][b]);
          end
        end
        if (win_set[a]) begin
          least_set = least_set | metric[a];
        end
        if (win_clear[a]) begin
          least_clear = least_clear | metric[a];
        end
      end
    end

    always_ff @(posedge stage_clk[1]) begin
      least_set_q[bit_index] <= least_set;
      least_clear_q[bit_index] <= least_clear;
      any_set_q[bit_index] <= |is_set;
      any_clear_q[bit_index] <= !(&is_set);
    end
  end

  // Scale and saturate the metric difference of each bit
  logic [6:0][5:0] llr;

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_llr
    logic signed [25:0] difference;
    logic signed [25:0] shifted;

    assign difference = {1'b0, least_set_q[bit_index]} - {1'b0, least_clear_q[bit_index]};
    assign shifted = difference >>> llr_shift;

    always_comb begin
      if (bit_index >= 32'(bits)) begin
        llr[bit_index] = 6'd0;
      end else if (!any_set_q[bit_index]) begin
        llr[bit_index] = 6'sd31;
      end else if (!any_clear_q[bit_index]) begin
        llr[bit_index] = -6'sd31;
      end else if (shifted > 26'sd31) begin
        llr[bit_index] = 6'sd31;
      end else if (shifted < -26'sd31) begin
        llr[bit_index] = -6'sd31;
      end else begin
        llr[bit_index] = shifted[5:0];
      end
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    llr_word <= llr;
  end

endmodule
