// Demapper candidate selection

module sdm_select
  import sdm_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic signed [7:0]     in_i,
  input  logic signed [7:0]     in_q,
  input  logic [2:0]            rings_minus1,
  input  logic [7:0][6:0]       ring_base,
  input  logic [7:0][6:0]       ring_count,
  input  logic [7:0][9:0]       ring_phase,
  input  logic [7:0][15:0]      ring_radius2,
  input  logic [7:0][15:0]      ring_threshold,
  output logic                  out_valid,
  output logic [LANES-1:0][6:0] cand_index,
  output logic [LANES-1:0][2:0] cand_ring
);

  // Lanes from this one on take the second ring
  localparam int SECOND_LANE = (LANES == 5) ? 3 : 2;

  // Offset of a lane's candidate from its point, upper set for a fraction of one half or more
  function automatic logic signed [3:0] lane_offset(int lane, logic single, logic upper);
    logic signed [3:0] offset;
    offset = 4'sd0;
    if (LANES == 3) begin
      case (lane)
        0: offset = 4'sd0;
        1: offset = 4'sd1;
        default: offset = single ? (upper ? 4'sd2 : -4'sd1) : (upper ? 4'sd1 : 4'sd0);
      endcase
    end else if (LANES == 4) begin
      case (lane)
        0: offset = single ? -4'sd1 : 4'sd0;
        1: offset = single ? 4'sd0 : 4'sd1;
        2: offset = single ? 4'sd1 : 4'sd0;
        default: offset = single ? 4'sd2 : 4'sd1;
      endcase
    end else begin
      case (lane)
        0: offset = single ? -4'sd1 : 4'sd0;
        1: offset = single ? 4'sd0 : 4'sd1;
        2: offset = single ? 4'sd1 : (upper ? 4'sd2 : -4'sd1);
        3: offset = single ? 4'sd2 : 4'sd0;
        default: offset = single ? (upper ? 4'sd3 : -4'sd2) : 4'sd1;
      endcase
    end
    return offset;
  endfunction

  logic [6:1] stage_enable;
  logic [6:1] stage_valid;
  logic [6:1] stage_clk;

  assign stage_enable = {stage_valid[5:1], in_valid};

  // Track symbols through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_enable;
    end
  end

  assign out_valid = stage_valid[6];

  // Gate each stage bank on the valid bit ahead of it
  for (genvar s = 1; s <= 6; s++) begin : g_gate
    sdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // Pre-rotate, take CORDIC steps 0 and 1 and square the amplitude
  cordic_t rotated;
  cordic_t cordic_1;
  cordic_t cordic_1_q;
  logic signed [15:0] square_i;
  logic signed [15:0] square_q;
  logic [15:0] amplitude2_q;

  always_comb begin
    if (in_i[7]) begin
      rotated.x = -{{2{in_i[7]}}, in_i, 3'b000};
      rotated.y = -{{2{in_q[7]}}, in_q, 3'b000};
      rotated.z = 14'd8192;
    end else begin
      rotated.x = {{2{in_i[7]}}, in_i, 3'b000};
      rotated.y = {{2{in_q[7]}}, in_q, 3'b000};
      rotated.z = 14'd0;
    end
  end

  assign cordic_1 = cordic_step(cordic_step(rotated, 0), 1);
  assign square_i = in_i * in_i;
  assign square_q = in_q * in_q;

  always_ff @(posedge stage_clk[1]) begin
    cordic_1_q <= cordic_1;
    amplitude2_q <= square_i + square_q;
  end

  // Take CORDIC steps 2 to 4 and compare against the ring limits
  cordic_t cordic_2;
  cordic_t cordic_2_q;
  logic [6:0] above_threshold_q;
  logic [7:0] above_radius_q;

  assign cordic_2 = cordic_step(cordic_step(cordic_step(cordic_1_q, 2), 3), 4);

  always_ff @(posedge stage_clk[2]) begin
    cordic_2_q <= cordic_2;
    for (int r = 0; r < 7; r++) begin
      above_threshold_q[r] <= amplitude2_q >= ring_threshold[r];
    end
    for (int r = 0; r < 8; r++) begin
      above_radius_q[r] <= amplitude2_q >= ring_radius2[r];
    end
  end

  // Take CORDIC steps 5 to 7 and choose the nearest and second ring
  cordic_t cordic_3;
  cordic_t cordic_3_q;
  logic [2:0] near_ring;
  logic [2:0] second_ring;
  logic [2:0] near_ring_q;
  logic [2:0] second_ring_q;

  assign cordic_3 = cordic_step(cordic_step(cordic_step(cordic_2_q, 5), 6), 7);

  always_comb begin
    near_ring = 3'd0;
    for (int r = 0; r < 7; r++) begin
      if (r < 32'(rings_minus1) && above_threshold_q[r]) begin
        near_ring = near_ring + 3'd1;
      end
    end
  end

  always_comb begin
    if (rings_minus1 == 3'd0) begin
      second_ring = near_ring;
    end else if (near_ring == 3'd0) begin
      second_ring = 3'd1;
    end else if (near_ring == rings_minus1) begin
      second_ring = rings_minus1 - 3'd1;
    end else if (above_radius_q[near_ring]) begin
      second_ring = near_ring + 3'd1;
    end else begin
      second_ring = near_ring - 3'd1;
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    cordic_3_q <= cordic_3;
    near_ring_q <= near_ring;
    second_ring_q <= second_ring;
  end

  // Finish the angle against each ring's phase
  logic [1:0][2:0] ring_4;
  logic [1:0][9:0] offset_angle;
  logic [1:0][9:0] offset_angle_q;
  logic [1:0][6:0] count_4_q;
  logic [1:0][6:0] base_4_q;
  logic [1:0][2:0] ring_4_q;
  logic last_down;
  logic [11:0] unused_last_y;
  logic [13:0] angle_9;

  assign ring_4 = {second_ring_q, near_ring_q};

  // Keep only the sign of step 8, because step 9 turns z alone
  assign {last_down, unused_last_y} = cordic_3_q.y[12] ? cordic_3_q.y + (cordic_3_q.x >>> 8) : cordic_3_q.y - (cordic_3_q.x >>> 8);
  assign angle_9 = cordic_3_q.y[12] ? cordic_3_q.z - CORDIC_ANGLE[8] : cordic_3_q.z + CORDIC_ANGLE[8];

  // Fold the last step, rounding and phase into one sum per direction
  for (genvar k = 0; k < 2; k++) begin : g_angle
    logic [9:0] angle_up;
    logic [9:0] angle_down;
    logic [3:0] unused_up;
    logic [3:0] unused_down;

    assign {angle_up, unused_up} = angle_9 + 14'd13 - {ring_phase[ring_4[k]], 4'b0000};
    assign {angle_down, unused_down} = angle_9 + 14'd3 - {ring_phase[ring_4[k]], 4'b0000};
    assign offset_angle[k] = last_down ? angle_down : angle_up;
  end

  always_ff @(posedge stage_clk[4]) begin
    offset_angle_q <= offset_angle;
    ring_4_q <= ring_4;
    for (int k = 0; k < 2; k++) begin
      count_4_q[k] <= (ring_count[ring_4[k]] == 7'd0) ? 7'd64 : ring_count[ring_4[k]];
      base_4_q[k] <= ring_base[ring_4[k]];
    end
  end

  // Place the angle on each ring
  logic [1:0][5:0] point_q;
  logic [1:0] upper_q;
  logic [1:0][6:0] count_5_q;
  logic [1:0][6:0] base_5_q;
  logic [1:0][6:0] base_up_q;
  logic [1:0][6:0] base_down_q;
  logic [1:0][2:0] ring_5_q;

  for (genvar k = 0; k < 2; k++) begin : g_position
    logic [5:0] point;
    logic upper;
    logic [8:0] unused_fraction;

    assign {point, upper, unused_fraction} = offset_angle_q[k] * count_4_q[k];

    always_ff @(posedge stage_clk[5]) begin
      point_q[k] <= point;
      upper_q[k] <= upper;
      count_5_q[k] <= count_4_q[k];
      base_5_q[k] <= base_4_q[k];
      base_up_q[k] <= base_4_q[k] + count_4_q[k];
      base_down_q[k] <= base_4_q[k] - count_4_q[k];
      ring_5_q[k] <= ring_4_q[k];
    end
  end

  // Form the candidate index of each lane
  // With one ring both ring choices are 0, so the lanes of the second ring read the same point.
  logic single_ring;

  assign single_ring = rings_minus1 == 3'd0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int K = (lane >= SECOND_LANE) ? 1 : 0;

    logic signed [3:0] offset;
    logic [7:0] point;
    logic [6:0] index_in;
    logic [6:0] index_under;
    logic [6:0] index_over;
    logic [6:0] index_pair;
    logic [6:0] index;

    assign offset = lane_offset(lane, single_ring, upper_q[K]);
    assign point = {2'b00, point_q[K]} + 8'(offset);
    assign index_in = base_5_q[K] + point[6:0];
    assign index_under = base_up_q[K] + point[6:0];
    assign index_over = base_down_q[K] + point[6:0];
    assign index_pair = base_5_q[K] + {6'd0, point[0]};

    // Wrap the point once, and handle rings of one or two points apart
    always_comb begin
      if (count_5_q[K] == 7'd1) begin
        index = base_5_q[K];
      end else if (count_5_q[K] == 7'd2) begin
        index = index_pair;
      end else if (point[7]) begin
        index = index_under;
      end else if (point[6:0] >= count_5_q[K]) begin
        index = index_over;
      end else begin
        index = index_in;
      end
    end

    always_ff @(posedge stage_clk[6]) begin
      cand_index[lane] <= index;
      cand_ring[lane] <= ring_5_q[K];
    end
  end

endmodule
