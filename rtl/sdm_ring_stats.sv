// Ring statistics and weights

module sdm_ring_stats
  import sdm_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // R stage
  input  logic            r_symbol,
  input  logic            r_tracked,
  output logic [7:0][7:0] weight,

  // decision of a tracked symbol
  input  logic            dec_update,
  input  logic [2:0]      dec_ring,
  input  logic [16:0]     dec_d2,
  input  logic [3:0]      ring_step,

  // configuration write of RING_WEIGHT
  input  logic            weight_write,
  input  logic [2:0]      weight_ring,
  input  logic [7:0]      weight_data,

  // readback
  input  logic [2:0]      read_ring,
  output logic [7:0]      read_weight,
  output logic [23:0]     read_variance,
  output logic [15:0]     read_hits,
  output logic            refresh_pending
);

  localparam int RINGS = 8;
  localparam int SNAP_DELAY = 1 + LANE_LATENCY + DEC_LATENCY;
  localparam logic [9:0] SWITCH_DISTANCE = 10'd511;

  // The shift is min(floor(log2(min(count + 1, 65535))), step). Level p is
  // reached when count >= 2^p - 1, which needs no incrementer and keeps
  // the shift off the critical path of the update.
  function automatic logic [3:0] update_shift(logic [15:0] count, logic [3:0] step);
    logic [15:0] low;
    logic [16:1] reached;
    logic [3:0]  shift;
    reached[16] = 1'b0;
    for (int p = 1; p < 16; p++) begin
      low        = 16'((32'd1 << p) - 1);
      reached[p] = ((count & ~low) != 16'd0) | ((count & low) == low);
      reached[p] = reached[p] & (4'(p) <= step);
    end
    shift = 4'd0;
    for (int p = 1; p < 16; p++) begin
      if (reached[p] & ~reached[p+1]) begin
        shift = shift | 4'(p);
      end
    end
    return shift;
  endfunction

  logic [RINGS-1:0][23:0] variance;
  logic [RINGS-1:0][15:0] hits;
  logic [RINGS-1:0][23:0] snap_variance;
  logic [RINGS-1:0]       pending;

  // Count tracked symbols at R and mark every 1024th
  logic [9:0] tracked_count;
  logic       r_snapshot;

  assign r_snapshot = r_symbol & r_tracked & (tracked_count == 10'd1023);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked_count <= '0;
    end else if (weight_write) begin
      tracked_count <= '0;
    end else if (r_symbol & r_tracked) begin
      tracked_count <= tracked_count + 10'd1;
    end
  end

  // Count symbols at R from the snapshot symbol to the switch
  logic       switch_armed;
  logic [9:0] switch_remaining;
  logic       switch_now;

  assign switch_now = r_symbol & switch_armed & (switch_remaining == 10'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_armed     <= 1'b0;
      switch_remaining <= '0;
    end else if (r_snapshot) begin
      switch_armed     <= 1'b1;
      switch_remaining <= SWITCH_DISTANCE;
    end else if (r_symbol & switch_armed) begin
      switch_armed     <= ~switch_now;
      switch_remaining <= switch_remaining - 10'd1;
    end
  end

  // Carry the snapshot mark to the decision stage
  logic [SNAP_DELAY:1] snap_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_line <= '0;
    end else begin
      snap_line <= {snap_line[SNAP_DELAY-1:1], r_snapshot};
    end
  end

  // Stage U1: pick the ring state ahead of the update
  logic        u1_update;
  logic        u1_snap;
  logic        u1_clk;
  logic [2:0]  u1_ring;
  logic [16:0] u1_d2;
  logic        u2_update;
  logic        u2_snap;
  logic        u2_same;
  logic        u2_clk;
  logic [2:0]  u2_ring;
  logic [16:0] u2_d2;
  logic [23:0] u2_variance;
  logic [15:0] u2_hits;
  logic        u3_snap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u1_update <= 1'b0;
      u1_snap   <= 1'b0;
      u2_update <= 1'b0;
      u2_snap   <= 1'b0;
      u2_same   <= 1'b0;
      u3_snap   <= 1'b0;
    end else begin
      u1_update <= dec_update;
      u1_snap   <= snap_line[SNAP_DELAY];
      u2_update <= u1_update;
      u2_snap   <= u1_snap;
      u2_same   <= u1_update & u2_update & (u1_ring == u2_ring);
      u3_snap   <= u2_snap;
    end
  end

  sdm_clock_gate u_u1_gate (
    .clk         (clk),
    .enable      (dec_update),
    .test_enable (scan_en),
    .gated_clk   (u1_clk)
  );

  always_ff @(posedge u1_clk) begin
    u1_ring <= dec_ring;
    u1_d2   <= dec_d2;
  end

  // The ring state read here misses the write of the symbol now in U2,
  // so u2_same sends the next update to the last result instead.
  sdm_clock_gate u_u2_gate (
    .clk         (clk),
    .enable      (u1_update),
    .test_enable (scan_en),
    .gated_clk   (u2_clk)
  );

  always_ff @(posedge u2_clk) begin
    u2_ring     <= u1_ring;
    u2_d2       <= u1_d2;
    u2_variance <= variance[u1_ring];
    u2_hits     <= hits[u1_ring];
  end

  // Stage U2: variance and hit count update
  logic [23:0]        last_variance;
  logic [15:0]        last_hits;
  logic               last_clk;
  logic [23:0]        old_variance;
  logic [15:0]        old_hits;
  logic [15:0]        next_hits;
  logic [3:0]         shift;
  logic signed [24:0] difference_last;
  logic signed [24:0] difference_read;
  logic signed [24:0] difference;
  logic signed [24:0] step_value;
  logic [23:0]        next_variance;

  assign old_variance = u2_same ? last_variance : u2_variance;
  assign old_hits     = u2_same ? last_hits : u2_hits;
  assign next_hits    = (old_hits == 16'hffff) ? old_hits : old_hits + 16'd1;
  assign shift        = u2_same ? update_shift(last_hits, ring_step) : update_shift(u2_hits, ring_step);

  // Subtract from both sources before the choice, so that the select
  // fans out in parallel with the carry chain
  assign difference_last = $signed({1'b0, u2_d2, 7'd0}) - $signed({1'b0, last_variance});
  assign difference_read = $signed({1'b0, u2_d2, 7'd0}) - $signed({1'b0, u2_variance});
  assign difference      = u2_same ? difference_last : difference_read;
  assign step_value      = difference >>> shift;
  assign next_variance   = 24'(old_variance + step_value);

  sdm_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (u2_update),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_variance <= next_variance;
    last_hits     <= next_hits;
  end

  // Ring state registers
  for (genvar r = 0; r < RINGS; r++) begin : g_ring
    logic        hit;
    logic        clear;
    logic        variance_clk;
    logic        hits_clk;
    logic [23:0] ring_variance;
    logic [15:0] ring_hits;

    assign hit   = u2_update & (u2_ring == 3'(r));
    assign clear = weight_write & (weight_ring == 3'(r));

    sdm_clock_gate_rst u_variance_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (hit),
      .test_enable (scan_en),
      .gated_clk   (variance_clk)
    );

    sdm_clock_gate_rst u_hits_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (hit | clear),
      .test_enable (scan_en),
      .gated_clk   (hits_clk)
    );

    always_ff @(posedge variance_clk or negedge rst_n) begin
      if (!rst_n) begin
        ring_variance <= '0;
      end else begin
        ring_variance <= next_variance;
      end
    end

    always_ff @(posedge hits_clk or negedge rst_n) begin
      if (!rst_n) begin
        ring_hits <= '0;
      end else begin
        ring_hits <= clear ? 16'd0 : next_hits;
      end
    end

    assign variance[r] = ring_variance;
    assign hits[r]     = ring_hits;
  end

  // Snapshot after the update of the snapshot symbol
  logic snap_clk;

  sdm_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (u3_snap),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_variance <= variance;
  end

  // Divide 2^20 by each snapshot variance, one quotient bit per cycle
  // The weight is 255 for a variance up to 4096 and 1, the least weight, above 2^20, where
  // the quotient is 0, so that distance still counts among the ring's candidates.
  logic        divide_busy;
  logic [2:0]  divide_ring;
  logic [3:0]  divide_step;
  logic [23:0] remainder;
  logic [6:0]  quotient;
  logic [23:0] divisor;
  logic [24:0] remainder_doubled;
  logic        fits;
  logic        divide_done;
  logic [7:0]  divide_result;

  assign divisor           = snap_variance[divide_ring];
  assign remainder_doubled = {remainder, 1'b0};
  assign fits              = remainder_doubled >= {1'b0, divisor};
  assign divide_done       = divide_busy & (divide_step == 4'd8);
  assign divide_result     = (divisor <= 24'd4096)    ? 8'd255 :
                             (divisor >  24'd1048576) ? 8'd1   : {quotient, fits};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
      divide_ring <= '0;
      divide_step <= '0;
      remainder   <= '0;
      quotient    <= '0;
    end else if (u3_snap) begin
      divide_busy <= 1'b1;
      divide_ring <= '0;
      divide_step <= '0;
    end else if (divide_busy) begin
      if (divide_step == 4'd0) begin
        remainder <= 24'd4096;
        quotient  <= '0;
      end else begin
        remainder <= fits ? 24'(remainder_doubled - {1'b0, divisor}) : remainder_doubled[23:0];
        quotient  <= {quotient[5:0], fits};
      end
      if (divide_done) begin
        divide_step <= '0;
        divide_ring <= divide_ring + 3'd1;
        divide_busy <= divide_ring != 3'd7;
      end else begin
        divide_step <= divide_step + 4'd1;
      end
    end
  end

  // Pending refresh per ring, cancelled by a weight write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int r = 0; r < RINGS; r++) begin
        if (weight_write && weight_ring == 3'(r)) begin
          pending[r] <= 1'b0;
        end else if (u3_snap) begin
          pending[r] <= hits[r] != 16'd0;
        end else if (switch_now) begin
          pending[r] <= 1'b0;
        end
      end
    end
  end

  assign refresh_pending = |pending;

  // New and active weights per ring
  for (genvar r = 0; r < RINGS; r++) begin : g_weight
    logic       result_clk;
    logic       weight_clk;
    logic       load;
    logic [7:0] result;
    logic [7:0] active;

    sdm_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (divide_done & (divide_ring == 3'(r))),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result <= divide_result;
    end

    assign load = (weight_write & (weight_ring == 3'(r))) | (switch_now & pending[r]);

    sdm_clock_gate_rst u_weight_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        active <= '0;
      end else begin
        active <= weight_write ? weight_data : result;
      end
    end

    assign weight[r] = active;
  end

  // Readback
  assign read_weight   = weight[read_ring];
  assign read_variance = variance[read_ring];
  assign read_hits     = hits[read_ring];

  // Check the refresh timing
  assert property (@(posedge clk) disable iff (!rst_n) !switch_now || !divide_busy);
  assert property (@(posedge clk) disable iff (!rst_n) !(weight_write && (u2_update || u1_update || dec_update)));

endmodule
