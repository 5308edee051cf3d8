// Register bank and issue control

module sdm_regs #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // handshake with the register port
  input  logic             req,
  input  logic             hold_we,
  input  logic [15:0]      hold_addr,
  input  logic [31:0]      hold_wdata,
  output logic             ack,
  output logic             busy,
  output logic [31:0]      rdata,

  // symbol issue
  input  logic             head_valid,
  input  logic             head_frame_start,
  input  logic [7:0]       head_modcod,
  input  logic             llr_room,
  input  logic             bist_en,
  output logic             issue_symbol,
  output logic             issue_tracked,
  output logic             issue_slot,

  // block state
  input  logic             pipe_symbols,
  input  logic             fifo_empty,
  input  logic             llr_empty,
  input  logic             refresh_pending,
  input  logic             llr_valid,
  input  logic             llr_ready,

  // slot access
  output logic             slot_point_write,
  output logic             slot_point_read,
  output logic             slot_hits_read,
  output logic             slot_pub_read,
  output logic             slot_weight_read,
  output logic             slot_variance_read,
  output logic             slot_ring_hits_read,
  output logic [6:0]       slot_index,
  output logic [22:0]      slot_wdata,
  input  logic             slot_done,
  input  logic [31:0]      slot_rdata,

  // configuration
  output logic [2:0]       bits,
  output logic [2:0]       rings_minus1,
  output logic [4:0]       llr_shift,
  output logic [3:0]       point_step,
  output logic [3:0]       ring_step,
  output logic [7:0][6:0]  ring_base,
  output logic [7:0][6:0]  ring_count,
  output logic [7:0][9:0]  ring_phase,
  output logic [7:0][15:0] ring_radius2,
  output logic [7:0][15:0] ring_threshold,
  output logic             weight_write,
  output logic [2:0]       weight_ring,
  output logic [7:0]       weight_data
);

  // Follow the request level from the register port
  logic req_sync;

  sdm_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // Take the held access when the request rises
  logic        capture;
  logic        capture_clk;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  assign capture = req_sync & ~busy;

  sdm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_we    <= hold_we;
    access_addr  <= hold_addr;
    access_wdata <= hold_wdata;
  end

  // Decode the access
  logic is_id;
  logic is_ctrl;
  logic is_status;
  logic is_mode;
  logic is_place;
  logic is_geom;
  logic is_radius;
  logic is_weight;
  logic is_variance;
  logic is_ring_hits;
  logic is_point;
  logic is_point_hits;
  logic is_point_pub;
  logic is_slot;
  logic is_config;

  assign is_id         = access_addr == 16'h0000;
  assign is_ctrl       = access_addr == 16'h0001;
  assign is_status     = access_addr == 16'h0002;
  assign is_mode       = access_addr == 16'h0003;
  assign is_place      = access_addr == 16'h0004;
  assign is_geom       = access_addr[15:3] == 13'h0002;
  assign is_radius     = access_addr[15:3] == 13'h0003;
  assign is_weight     = access_addr[15:3] == 13'h0004;
  assign is_variance   = access_addr[15:3] == 13'h0005;
  assign is_ring_hits  = access_addr[15:3] == 13'h0006;
  assign is_point      = access_addr[15:7] == 9'h002;
  assign is_point_hits = access_addr[15:7] == 9'h004;
  assign is_point_pub  = access_addr[15:7] == 9'h006;

  assign is_config = access_we & (is_ctrl | is_mode | is_geom | is_radius | is_weight);
  assign is_slot   = access_we ? is_point
                   : (is_point | is_point_hits | is_point_pub | is_weight | is_variance | is_ring_hits);

  assign slot_point_write    = access_we & is_point;
  assign slot_point_read     = ~access_we & is_point;
  assign slot_hits_read      = ~access_we & is_point_hits;
  assign slot_pub_read       = ~access_we & is_point_pub;
  assign slot_weight_read    = ~access_we & is_weight;
  assign slot_variance_read  = ~access_we & is_variance;
  assign slot_ring_hits_read = ~access_we & is_ring_hits;
  assign slot_index          = access_addr[6:0];
  assign slot_wdata          = access_wdata[22:0];

  // Serve the access
  logic serving;
  logic slot_issued;
  logic dropped;
  logic config_land;
  logic done;

  assign serving     = busy & ~ack;
  assign config_land = serving & is_config & ~pipe_symbols;
  assign done        = serving & (is_slot ? slot_done : (is_config ? ~pipe_symbols : 1'b1));

  // The request can fall before the end of the service only at a
  // register port reset, and then the access ends without an ack.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      ack         <= 1'b0;
      slot_issued <= 1'b0;
      dropped     <= 1'b0;
    end else begin
      if (capture) begin
        busy        <= 1'b1;
        slot_issued <= 1'b0;
        dropped     <= 1'b0;
      end else if (done) begin
        ack  <= req_sync & ~dropped;
        busy <= req_sync & ~dropped;
      end else if (ack && !req_sync) begin
        ack  <= 1'b0;
        busy <= 1'b0;
      end
      if (issue_slot) begin
        slot_issued <= 1'b1;
      end
      if (serving && !req_sync) begin
        dropped <= 1'b1;
      end
    end
  end

  // Issue a slot ahead of any symbol, and hold symbols back while a
  // configuration write waits for the pipeline to drain
  logic run;
  logic hold;
  logic freeze;
  logic held;
  logic [7:0] track_modcod;

  assign held          = hold & head_valid & head_frame_start;
  assign issue_slot    = serving & is_slot & ~slot_issued;
  assign issue_symbol  = head_valid & run & ~bist_en & llr_room & ~held & ~issue_slot
                       & ~(serving & is_config);
  assign issue_tracked = ~freeze & (head_modcod == track_modcod);

  // Count issued symbols and note the place of each access
  logic [31:0] issued;
  logic [31:0] place;
  logic        place_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
    end else if (issue_symbol) begin
      issued <= issued + 32'd1;
    end
  end

  sdm_clock_gate_rst u_place_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (issue_slot | config_land),
    .test_enable (scan_en),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge place_clk or negedge rst_n) begin
    if (!rst_n) begin
      place <= '0;
    end else begin
      place <= issued;
    end
  end

  // CTRL
  logic ctrl_clk;

  sdm_clock_gate_rst u_ctrl_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (config_land & is_ctrl),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      run    <= 1'b0;
      hold   <= 1'b0;
      freeze <= 1'b0;
    end else begin
      run    <= access_wdata[0];
      hold   <= access_wdata[1];
      freeze <= access_wdata[2];
    end
  end

  // MODE
  logic mode_clk;

  sdm_clock_gate_rst u_mode_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (config_land & is_mode),
    .test_enable (scan_en),
    .gated_clk   (mode_clk)
  );

  always_ff @(posedge mode_clk or negedge rst_n) begin
    if (!rst_n) begin
      bits         <= '0;
      rings_minus1 <= '0;
      llr_shift    <= '0;
      point_step   <= '0;
      ring_step    <= '0;
      track_modcod <= '0;
    end else begin
      bits         <= access_wdata[2:0];
      rings_minus1 <= access_wdata[6:4];
      llr_shift    <= access_wdata[12:8];
      point_step   <= access_wdata[19:16];
      ring_step    <= access_wdata[23:20];
      track_modcod <= access_wdata[31:24];
    end
  end

  // RING_GEOM and RING_RADIUS per ring
  logic [7:0][31:0] geom_value;
  logic [7:0][31:0] radius_value;

  for (genvar r = 0; r < 8; r++) begin : g_ring
    logic        geom_clk;
    logic        radius_clk;
    logic [6:0]  base;
    logic [6:0]  count;
    logic [9:0]  phase;
    logic [15:0] radius2;
    logic [15:0] threshold;

    sdm_clock_gate_rst u_geom_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (config_land & is_geom & (access_addr[2:0] == 3'(r))),
      .test_enable (scan_en),
      .gated_clk   (geom_clk)
    );

    always_ff @(posedge geom_clk or negedge rst_n) begin
      if (!rst_n) begin
        base  <= '0;
        count <= '0;
        phase <= '0;
      end else begin
        base  <= access_wdata[6:0];
        count <= access_wdata[14:8];
        phase <= access_wdata[25:16];
      end
    end

    sdm_clock_gate_rst u_radius_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (config_land & is_radius & (access_addr[2:0] == 3'(r))),
      .test_enable (scan_en),
      .gated_clk   (radius_clk)
    );

    always_ff @(posedge radius_clk or negedge rst_n) begin
      if (!rst_n) begin
        radius2   <= '0;
        threshold <= '0;
      end else begin
        radius2   <= access_wdata[15:0];
        threshold <= access_wdata[31:16];
      end
    end

    // A count of 0 stands for 64
    assign ring_base[r]      = base;
    assign ring_count[r]     = (count == 7'd0) ? 7'd64 : count;
    assign ring_phase[r]     = phase;
    assign ring_radius2[r]   = radius2;
    assign ring_threshold[r] = threshold;
    assign geom_value[r]     = {6'd0, phase, 1'b0, ring_count[r], 1'b0, base};
    assign radius_value[r]   = {threshold, radius2};
  end

  // RING_WEIGHT lands in the ring statistics
  assign weight_write = config_land & is_weight;
  assign weight_ring  = access_addr[2:0];
  assign weight_data  = access_wdata[7:0];

  // STATUS.llr_stalled
  // Set at each edge at which the LLR stream is held back, and cleared at the edge that
  // takes a STATUS read into rdata, unless the stream is held back at that edge too.
  logic llr_stalled;
  logic status_read;

  assign status_read = done & ~access_we & is_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_stalled <= 1'b0;
    end else begin
      llr_stalled <= (llr_valid & ~llr_ready) | (llr_stalled & ~status_read);
    end
  end

  // Read data
  logic [31:0] direct_value;
  logic [31:0] read_value;
  logic        rdata_clk;

  always_comb begin
    direct_value = '0;
    if (is_id) begin
      direct_value = {16'h5344, 8'(LANES), 8'h02};
    end
    if (is_ctrl) begin
      direct_value = {29'd0, freeze, hold, run};
    end
    if (is_status) begin
      direct_value = {27'd0, llr_stalled, refresh_pending, ~pipe_symbols & llr_empty, fifo_empty, held};
    end
    if (is_mode) begin
      direct_value = {track_modcod, ring_step, point_step, 3'd0, llr_shift, 1'b0, rings_minus1, 1'b0, bits};
    end
    if (is_place) begin
      direct_value = place;
    end
    if (is_geom) begin
      direct_value = geom_value[access_addr[2:0]];
    end
    if (is_radius) begin
      direct_value = radius_value[access_addr[2:0]];
    end
  end

  assign read_value = access_we ? 32'd0 : (is_slot ? slot_rdata : direct_value);

  sdm_clock_gate_rst u_rdata_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (done),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= read_value;
    end
  end

  // Check the issue rules
  assert property (@(posedge clk) disable iff (!rst_n) !(issue_slot && issue_symbol));
  assert property (@(posedge clk) disable iff (!rst_n) !(config_land && issue_symbol));
  assert property (@(posedge clk) disable iff (!rst_n) !slot_done || (serving && is_slot && slot_issued));

endmodule
