// APSK soft demapper

module sdm
  import sdm_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [7:0]  sym_i,
  input  logic [7:0]  sym_q,
  input  logic        sym_frame_start,
  input  logic [7:0]  sym_modcod,

  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [41:0] llr_data,
  output logic        llr_frame_start,
  output logic [7:0]  llr_modcod,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic        bist_port,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_dout
);

  localparam int STAGE_R    = SEL_LATENCY;
  localparam int STAGE_LANE = STAGE_R + 1;
  localparam int STAGE_LLR  = STAGE_LANE + LANE_LATENCY;
  localparam int STAGE_DEC  = STAGE_LLR + DEC_LATENCY;
  localparam int STAGE_WORD = STAGE_LLR + LLR_LATENCY;
  localparam int STAGE_U2   = STAGE_DEC + 2;
  localparam int STAGE_Q    = STAGE_U2 + 1;

  // The layout flow stitches the scan chains
  assign scan_out = '0;

  // Resets
  logic core_rst_sync;
  logic cfg_rst_sync;
  logic core_rst_cfg;

  sdm_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync)
  );

  sdm_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_rst_sync)
  );

  sdm_reset_sync u_core_reset_cfg (
    .clk       (cfg_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_cfg)
  );

  // Register port, cfg_clk side
  logic        port_req;
  logic        port_we;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic        port_ack;
  logic        port_busy;
  logic [31:0] port_rdata;

  sdm_cfg_port u_cfg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_sync),
    .core_rst_n (core_rst_cfg),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req        (port_req),
    .hold_we    (port_we),
    .hold_addr  (port_addr),
    .hold_wdata (port_wdata),
    .ack        (port_ack),
    .busy       (port_busy),
    .core_rdata (port_rdata)
  );

  // SRAM test port
  logic        test_mode;
  logic        test_wen;
  logic        test_ren;
  logic [7:0]  test_addr;
  logic [31:0] test_din;
  logic        point_a_men;
  logic        point_b_men;
  logic        hits_a_men;
  logic        hits_b_men;
  logic        sym_a_men;
  logic        sym_b_men;
  logic        llr_low_a_men;
  logic        llr_low_b_men;
  logic        llr_high_a_men;
  logic        llr_high_b_men;
  logic [31:0] point_a_dout_q;
  logic [31:0] point_b_dout_q;
  logic [15:0] hits_a_dout_q;
  logic [15:0] hits_b_dout_q;
  logic [31:0] sym_a_dout_q;
  logic [31:0] sym_b_dout_q;
  logic [31:0] llr_low_a_dout_q;
  logic [31:0] llr_low_b_dout_q;
  logic [31:0] llr_high_a_dout_q;
  logic [31:0] llr_high_b_dout_q;

  sdm_bist u_bist (
    .clk               (core_clk),
    .rst_n             (core_rst_sync),
    .scan_en           (scan_en),
    .bist_en           (bist_en),
    .bist_sel          (bist_sel),
    .bist_port         (bist_port),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_din          (bist_din),
    .bist_dout         (bist_dout),
    .test_mode         (test_mode),
    .test_wen          (test_wen),
    .test_ren          (test_ren),
    .test_addr         (test_addr),
    .test_din          (test_din),
    .point_a_men       (point_a_men),
    .point_b_men       (point_b_men),
    .hits_a_men        (hits_a_men),
    .hits_b_men        (hits_b_men),
    .sym_a_men         (sym_a_men),
    .sym_b_men         (sym_b_men),
    .llr_low_a_men     (llr_low_a_men),
    .llr_low_b_men     (llr_low_b_men),
    .llr_high_a_men    (llr_high_a_men),
    .llr_high_b_men    (llr_high_b_men),
    .point_a_dout_q    (point_a_dout_q),
    .point_b_dout_q    (point_b_dout_q),
    .hits_a_dout_q     (hits_a_dout_q),
    .hits_b_dout_q     (hits_b_dout_q),
    .sym_a_dout_q      (sym_a_dout_q),
    .sym_b_dout_q      (sym_b_dout_q),
    .llr_low_a_dout_q  (llr_low_a_dout_q),
    .llr_low_b_dout_q  (llr_low_b_dout_q),
    .llr_high_a_dout_q (llr_high_a_dout_q),
    .llr_high_b_dout_q (llr_high_b_dout_q)
  );

  // Symbol input FIFO
  logic        head_valid;
  logic [7:0]  head_i;
  logic [7:0]  head_q;
  logic        head_frame_start;
  logic [7:0]  head_modcod;
  logic        fifo_empty;
  logic        sym_rd_men;
  logic        sym_rd_ren;
  logic [7:0]  sym_rd_addr;
  logic        sym_wr_men;
  logic        sym_wr_wen;
  logic [7:0]  sym_wr_addr;
  logic [31:0] sym_wr_din;
  logic        issue_symbol;
  logic        issue_tracked;
  logic        issue_slot;

  sdm_sym_in u_sym_in (
    .clk              (core_clk),
    .rst_n            (core_rst_sync),
    .scan_en          (scan_en),
    .sym_valid        (sym_valid),
    .sym_ready        (sym_ready),
    .sym_i            (sym_i),
    .sym_q            (sym_q),
    .sym_frame_start  (sym_frame_start),
    .sym_modcod       (sym_modcod),
    .head_valid       (head_valid),
    .head_i           (head_i),
    .head_q           (head_q),
    .head_frame_start (head_frame_start),
    .head_modcod      (head_modcod),
    .head_pop         (issue_symbol),
    .fifo_empty       (fifo_empty),
    .rd_men           (sym_rd_men),
    .rd_ren           (sym_rd_ren),
    .rd_addr          (sym_rd_addr),
    .rd_dout_q        (sym_a_dout_q[24:0]),
    .wr_men           (sym_wr_men),
    .wr_wen           (sym_wr_wen),
    .wr_addr          (sym_wr_addr),
    .wr_din           (sym_wr_din)
  );

  sdm_sram_256x32 u_sym_sram (
    .clk         (core_clk),
    .rst_n       (core_rst_sync),
    .scan_en     (scan_en),
    .bist_en     (test_mode),
    .a_men       (sym_rd_men),
    .a_ren       (sym_rd_ren),
    .a_addr      (sym_rd_addr),
    .b_men       (sym_wr_men),
    .b_wen       (sym_wr_wen),
    .b_addr      (sym_wr_addr),
    .b_din       (sym_wr_din),
    .bist_a_men  (sym_a_men),
    .bist_a_wen  (test_wen),
    .bist_a_ren  (test_ren),
    .bist_a_addr (test_addr),
    .bist_a_din  (test_din),
    .bist_b_men  (sym_b_men),
    .bist_b_wen  (test_wen),
    .bist_b_ren  (test_ren),
    .bist_b_addr (test_addr),
    .bist_b_din  (test_din),
    .a_dout_q    (sym_a_dout_q),
    .b_dout_q    (sym_b_dout_q)
  );

  // Register bank and issue control
  logic            llr_room;
  logic            llr_empty;
  logic            pipe_symbols;
  logic            refresh_pending;
  logic            slot_point_write;
  logic            slot_point_read;
  logic            slot_hits_read;
  logic            slot_pub_read;
  logic            slot_weight_read;
  logic            slot_variance_read;
  logic            slot_ring_hits_read;
  logic [6:0]      slot_index;
  logic [22:0]     slot_wdata;
  logic            slot_done;
  logic [31:0]     slot_rdata;
  logic [2:0]      bits;
  logic [2:0]      rings_minus1;
  logic [4:0]      llr_shift;
  logic [3:0]      point_step;
  logic [3:0]      ring_step;
  logic [7:0][6:0]  ring_base;
  logic [7:0][6:0]  ring_count;
  logic [7:0][9:0]  ring_phase;
  logic [7:0][15:0] ring_radius2;
  logic [7:0][15:0] ring_threshold;
  logic            weight_write;
  logic [2:0]      weight_ring;
  logic [7:0]      weight_data;

  sdm_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync),
    .scan_en             (scan_en),
    .req                 (port_req),
    .hold_we             (port_we),
    .hold_addr           (port_addr),
    .hold_wdata          (port_wdata),
    .ack                 (port_ack),
    .busy                (port_busy),
    .rdata               (port_rdata),
    .head_valid          (head_valid),
    .head_frame_start    (head_frame_start),
    .head_modcod         (head_modcod),
    .llr_room            (llr_room),
    .bist_en             (test_mode),
    .issue_symbol        (issue_symbol),
    .issue_tracked       (issue_tracked),
    .issue_slot          (issue_slot),
    .pipe_symbols        (pipe_symbols),
    .fifo_empty          (fifo_empty),
    .llr_empty           (llr_empty),
    .refresh_pending     (refresh_pending),
    .llr_valid           (llr_valid),
    .llr_ready           (llr_ready),
    .slot_point_write    (slot_point_write),
    .slot_point_read     (slot_point_read),
    .slot_hits_read      (slot_hits_read),
    .slot_pub_read       (slot_pub_read),
    .slot_weight_read    (slot_weight_read),
    .slot_variance_read  (slot_variance_read),
    .slot_ring_hits_read (slot_ring_hits_read),
    .slot_index          (slot_index),
    .slot_wdata          (slot_wdata),
    .slot_done           (slot_done),
    .slot_rdata          (slot_rdata),
    .bits                (bits),
    .rings_minus1        (rings_minus1),
    .llr_shift           (llr_shift),
    .point_step          (point_step),
    .ring_step           (ring_step),
    .ring_base           (ring_base),
    .ring_count          (ring_count),
    .ring_phase          (ring_phase),
    .ring_radius2        (ring_radius2),
    .ring_threshold      (ring_threshold),
    .weight_write        (weight_write),
    .weight_ring         (weight_ring),
    .weight_data         (weight_data)
  );

  // Item flags along the pipeline
  logic [STAGE_Q:0]   symbol_valid;
  logic [STAGE_Q:0]   slot_valid;
  logic [STAGE_DEC:0] tracked;

  always_ff @(posedge core_clk or negedge core_rst_sync) begin
    if (!core_rst_sync) begin
      symbol_valid <= '0;
      slot_valid   <= '0;
      tracked      <= '0;
    end else begin
      symbol_valid <= {symbol_valid[STAGE_Q-1:0], issue_symbol};
      slot_valid   <= {slot_valid[STAGE_Q-1:0], issue_slot};
      tracked      <= {tracked[STAGE_DEC-1:0], issue_symbol & issue_tracked};
    end
  end

  assign pipe_symbols = |symbol_valid;

  // Sample and stream fields along the pipeline, stage 0 being the issue
  // register
  logic [STAGE_U2:0][7:0]   sample_i;
  logic [STAGE_U2:0][7:0]   sample_q;
  logic [STAGE_WORD:0]      frame_start;
  logic [STAGE_WORD:0][7:0] modcod;

  for (genvar s = 0; s <= STAGE_U2; s++) begin : g_side
    logic       load;
    logic       side_clk;
    logic [7:0] next_i;
    logic [7:0] next_q;

    if (s == 0) begin : g_issue
      assign load   = issue_symbol;
      assign next_i = head_i;
      assign next_q = head_q;
    end else begin : g_follow
      assign load   = symbol_valid[s-1];
      assign next_i = sample_i[s-1];
      assign next_q = sample_q[s-1];
    end

    sdm_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk) begin
      sample_i[s] <= next_i;
      sample_q[s] <= next_q;
    end

    if (s <= STAGE_WORD) begin : g_stream
      logic       next_frame_start;
      logic [7:0] next_modcod;

      if (s == 0) begin : g_issue
        assign next_frame_start = head_frame_start;
        assign next_modcod      = head_modcod;
      end else begin : g_follow
        assign next_frame_start = frame_start[s-1];
        assign next_modcod      = modcod[s-1];
      end

      always_ff @(posedge side_clk) begin
        frame_start[s] <= next_frame_start;
        modcod[s]      <= next_modcod;
      end
    end
  end

  // Candidate selection
  logic                  select_valid;
  logic [LANES-1:0][6:0] cand_index;
  logic [LANES-1:0][2:0] cand_ring;

  sdm_select #(
    .LANES (LANES)
  ) u_select (
    .clk            (core_clk),
    .rst_n          (core_rst_sync),
    .scan_en        (scan_en),
    .in_valid       (symbol_valid[0]),
    .in_i           (sample_i[0]),
    .in_q           (sample_q[0]),
    .rings_minus1   (rings_minus1),
    .ring_base      (ring_base),
    .ring_count     (ring_count),
    .ring_phase     (ring_phase),
    .ring_radius2   (ring_radius2),
    .ring_threshold (ring_threshold),
    .out_valid      (select_valid),
    .cand_index     (cand_index),
    .cand_ring      (cand_ring)
  );

  // Stage R: register file read and weight choice
  logic                  r_symbol;
  logic                  r_point_write;
  logic [LANES-1:0][6:0] read_index;
  logic [LANES-1:0][7:0] read_i;
  logic [LANES-1:0][7:0] read_q;
  logic [LANES-1:0][6:0] read_label;
  logic [7:0][7:0]       ring_weight;
  logic                  commit_valid;
  logic [6:0]            commit_index;
  logic [7:0]            commit_i;
  logic [7:0]            commit_q;

  assign r_symbol      = symbol_valid[STAGE_R];
  assign r_point_write = slot_valid[STAGE_R] & slot_point_write;

  // Lane 0 also serves POINT_PUB, since no symbol is in R with a slot
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read_index
    if (lane == 0) begin : g_shared
      assign read_index[lane] = slot_valid[STAGE_R] ? slot_index : cand_index[lane];
    end else begin : g_lane
      assign read_index[lane] = cand_index[lane];
    end
  end

  sdm_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk               (core_clk),
    .rst_n             (core_rst_sync),
    .scan_en           (scan_en),
    .read_index        (read_index),
    .read_i            (read_i),
    .read_q            (read_q),
    .read_label        (read_label),
    .write_centroid    (commit_valid | r_point_write),
    .write_label       (r_point_write),
    .write_index       (r_point_write ? slot_index : commit_index),
    .write_i           (r_point_write ? slot_wdata[7:0] : commit_i),
    .write_q           (r_point_write ? slot_wdata[15:8] : commit_q),
    .write_label_value (slot_wdata[22:16])
  );

  // R register and the candidate fields on their way to the LLR unit
  logic [LANES-1:0][7:0]                  lane_cent_i;
  logic [LANES-1:0][7:0]                  lane_cent_q;
  logic [LANES-1:0][7:0]                  lane_weight;
  logic [STAGE_LLR:STAGE_LANE][LANES-1:0][6:0] line_label;
  logic [STAGE_LLR:STAGE_LANE][LANES-1:0][6:0] line_index;
  logic [STAGE_LLR:STAGE_LANE][LANES-1:0][2:0] line_ring;
  logic                                   r_clk;

  sdm_clock_gate u_r_gate (
    .clk         (core_clk),
    .enable      (r_symbol),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_cent_i[lane] <= read_i[lane];
      lane_cent_q[lane] <= read_q[lane];
      lane_weight[lane] <= ring_weight[cand_ring[lane]];
    end
    line_label[STAGE_LANE] <= read_label;
    line_index[STAGE_LANE] <= cand_index;
    line_ring[STAGE_LANE]  <= cand_ring;
  end

  for (genvar s = STAGE_LANE + 1; s <= STAGE_LLR; s++) begin : g_line
    logic line_clk;

    sdm_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (symbol_valid[s-1]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_label[s] <= line_label[s-1];
      line_index[s] <= line_index[s-1];
      line_ring[s]  <= line_ring[s-1];
    end
  end

  // Distance lanes
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0][16:0]  lane_d2;
  logic [LANES-1:0][24:0]  lane_metric;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sdm_lane u_lane (
      .clk       (core_clk),
      .rst_n     (core_rst_sync),
      .scan_en   (scan_en),
      .in_valid  (symbol_valid[STAGE_LANE]),
      .in_i      (sample_i[STAGE_LANE]),
      .in_q      (sample_q[STAGE_LANE]),
      .cent_i    (lane_cent_i[lane]),
      .cent_q    (lane_cent_q[lane]),
      .weight    (lane_weight[lane]),
      .out_valid (lane_valid[lane]),
      .d2        (lane_d2[lane]),
      .metric    (lane_metric[lane])
    );
  end

  // Decision and LLRs
  logic        dec_valid;
  logic [6:0]  dec_index;
  logic [2:0]  dec_ring;
  logic [16:0] dec_d2;
  logic        word_valid;
  logic [41:0] word_llr;

  sdm_llr #(
    .LANES (LANES)
  ) u_llr (
    .clk        (core_clk),
    .rst_n      (core_rst_sync),
    .scan_en    (scan_en),
    .in_valid   (symbol_valid[STAGE_LLR]),
    .metric     (lane_metric),
    .d2         (lane_d2),
    .label      (line_label[STAGE_LLR]),
    .cand_index (line_index[STAGE_LLR]),
    .cand_ring  (line_ring[STAGE_LLR]),
    .bits       (bits),
    .llr_shift  (llr_shift),
    .dec_valid  (dec_valid),
    .dec_index  (dec_index),
    .dec_ring   (dec_ring),
    .dec_d2     (dec_d2),
    .llr_valid  (word_valid),
    .llr_word   (word_llr)
  );

  // LLR output FIFO
  logic        llr_rd_men;
  logic        llr_rd_ren;
  logic [7:0]  llr_rd_addr;
  logic        llr_wr_men;
  logic        llr_wr_wen;
  logic [7:0]  llr_wr_addr;
  logic [31:0] llr_wr_din_low;
  logic [31:0] llr_wr_din_high;

  sdm_llr_out u_llr_out (
    .clk             (core_clk),
    .rst_n           (core_rst_sync),
    .scan_en         (scan_en),
    .reserve         (issue_symbol),
    .has_room        (llr_room),
    .wr_valid        (word_valid),
    .wr_llr          (word_llr),
    .wr_frame_start  (frame_start[STAGE_WORD]),
    .wr_modcod       (modcod[STAGE_WORD]),
    .llr_valid       (llr_valid),
    .llr_ready       (llr_ready),
    .llr_data        (llr_data),
    .llr_frame_start (llr_frame_start),
    .llr_modcod      (llr_modcod),
    .empty           (llr_empty),
    .rd_men          (llr_rd_men),
    .rd_ren          (llr_rd_ren),
    .rd_addr         (llr_rd_addr),
    .rd_dout_low_q   (llr_low_a_dout_q),
    .rd_dout_high_q  (llr_high_a_dout_q[18:0]),
    .wr_men          (llr_wr_men),
    .wr_wen          (llr_wr_wen),
    .wr_addr         (llr_wr_addr),
    .wr_din_low      (llr_wr_din_low),
    .wr_din_high     (llr_wr_din_high)
  );

  sdm_sram_256x32 u_llr_low_sram (
    .clk         (core_clk),
    .rst_n       (core_rst_sync),
    .scan_en     (scan_en),
    .bist_en     (test_mode),
    .a_men       (llr_rd_men),
    .a_ren       (llr_rd_ren),
    .a_addr      (llr_rd_addr),
    .b_men       (llr_wr_men),
    .b_wen       (llr_wr_wen),
    .b_addr      (llr_wr_addr),
    .b_din       (llr_wr_din_low),
    .bist_a_men  (llr_low_a_men),
    .bist_a_wen  (test_wen),
    .bist_a_ren  (test_ren),
    .bist_a_addr (test_addr),
    .bist_a_din  (test_din),
    .bist_b_men  (llr_low_b_men),
    .bist_b_wen  (test_wen),
    .bist_b_ren  (test_ren),
    .bist_b_addr (test_addr),
    .bist_b_din  (test_din),
    .a_dout_q    (llr_low_a_dout_q),
    .b_dout_q    (llr_low_b_dout_q)
  );

  sdm_sram_256x32 u_llr_high_sram (
    .clk         (core_clk),
    .rst_n       (core_rst_sync),
    .scan_en     (scan_en),
    .bist_en     (test_mode),
    .a_men       (llr_rd_men),
    .a_ren       (llr_rd_ren),
    .a_addr      (llr_rd_addr),
    .b_men       (llr_wr_men),
    .b_wen       (llr_wr_wen),
    .b_addr      (llr_wr_addr),
    .b_din       (llr_wr_din_high),
    .bist_a_men  (llr_high_a_men),
    .bist_a_wen  (test_wen),
    .bist_a_ren  (test_ren),
    .bist_a_addr (test_addr),
    .bist_a_din  (test_din),
    .bist_b_men  (llr_high_b_men),
    .bist_b_wen  (test_wen),
    .bist_b_ren  (test_ren),
    .bist_b_addr (test_addr),
    .bist_b_din  (test_din),
    .a_dout_q    (llr_high_a_dout_q),
    .b_dout_q    (llr_high_b_dout_q)
  );

  // Point state update and commit queue
  logic        state_rd_men;
  logic        state_rd_ren;
  logic [7:0]  state_rd_addr;
  logic        state_wr_men;
  logic        state_wr_wen;
  logic [7:0]  state_wr_addr;
  logic [31:0] state_wr_data;
  logic        hits_rd_men;
  logic        hits_rd_ren;
  logic [7:0]  hits_rd_addr;
  logic        hits_wr_men;
  logic        hits_wr_wen;
  logic [7:0]  hits_wr_addr;
  logic [15:0] hits_wr_data;
  logic        point_read_valid;
  logic [31:0] point_read_data;

  sdm_update u_update (
    .clk            (core_clk),
    .rst_n          (core_rst_sync),
    .scan_en        (scan_en),
    .r_symbol       (r_symbol),
    .r_write        (r_point_write),
    .commit_valid   (commit_valid),
    .commit_index   (commit_index),
    .commit_i       (commit_i),
    .commit_q       (commit_q),
    .slot_index     (slot_index),
    .slot_i         (slot_wdata[7:0]),
    .slot_q         (slot_wdata[15:8]),
    .slot_read_hits (slot_hits_read),
    .dec_symbol     (symbol_valid[STAGE_DEC]),
    .dec_tracked    (tracked[STAGE_DEC]),
    .dec_write      (slot_valid[STAGE_DEC] & slot_point_write),
    .dec_read       (slot_valid[STAGE_DEC] & (slot_point_read | slot_hits_read)),
    .dec_index      (dec_index),
    .upd_i          (sample_i[STAGE_U2]),
    .upd_q          (sample_q[STAGE_U2]),
    .point_step     (point_step),
    .read_valid     (point_read_valid),
    .read_data      (point_read_data),
    .state_rd_men   (state_rd_men),
    .state_rd_ren   (state_rd_ren),
    .state_rd_addr  (state_rd_addr),
    .state_rd_data  (point_a_dout_q),
    .state_wr_men   (state_wr_men),
    .state_wr_wen   (state_wr_wen),
    .state_wr_addr  (state_wr_addr),
    .state_wr_data  (state_wr_data),
    .hits_rd_men    (hits_rd_men),
    .hits_rd_ren    (hits_rd_ren),
    .hits_rd_addr   (hits_rd_addr),
    .hits_rd_data   (hits_a_dout_q),
    .hits_wr_men    (hits_wr_men),
    .hits_wr_wen    (hits_wr_wen),
    .hits_wr_addr   (hits_wr_addr),
    .hits_wr_data   (hits_wr_data)
  );

  sdm_sram_256x32 u_point_sram (
    .clk         (core_clk),
    .rst_n       (core_rst_sync),
    .scan_en     (scan_en),
    .bist_en     (test_mode),
    .a_men       (state_rd_men),
    .a_ren       (state_rd_ren),
    .a_addr      (state_rd_addr),
    .b_men       (state_wr_men),
    .b_wen       (state_wr_wen),
    .b_addr      (state_wr_addr),
    .b_din       (state_wr_data),
    .bist_a_men  (point_a_men),
    .bist_a_wen  (test_wen),
    .bist_a_ren  (test_ren),
    .bist_a_addr (test_addr),
    .bist_a_din  (test_din),
    .bist_b_men  (point_b_men),
    .bist_b_wen  (test_wen),
    .bist_b_ren  (test_ren),
    .bist_b_addr (test_addr),
    .bist_b_din  (test_din),
    .a_dout_q    (point_a_dout_q),
    .b_dout_q    (point_b_dout_q)
  );

  sdm_sram_256x16 u_hits_sram (
    .clk         (core_clk),
    .rst_n       (core_rst_sync),
    .scan_en     (scan_en),
    .bist_en     (test_mode),
    .a_men       (hits_rd_men),
    .a_ren       (hits_rd_ren),
    .a_addr      (hits_rd_addr),
    .b_men       (hits_wr_men),
    .b_wen       (hits_wr_wen),
    .b_addr      (hits_wr_addr),
    .b_din       (hits_wr_data),
    .bist_a_men  (hits_a_men),
    .bist_a_wen  (test_wen),
    .bist_a_ren  (test_ren),
    .bist_a_addr (test_addr),
    .bist_a_din  (test_din[15:0]),
    .bist_b_men  (hits_b_men),
    .bist_b_wen  (test_wen),
    .bist_b_ren  (test_ren),
    .bist_b_addr (test_addr),
    .bist_b_din  (test_din[15:0]),
    .a_dout_q    (hits_a_dout_q),
    .b_dout_q    (hits_b_dout_q)
  );

  // Ring statistics and weights
  logic [7:0]  read_weight;
  logic [23:0] read_variance;
  logic [15:0] read_hits;

  sdm_ring_stats u_ring_stats (
    .clk             (core_clk),
    .rst_n           (core_rst_sync),
    .scan_en         (scan_en),
    .r_symbol        (r_symbol),
    .r_tracked       (tracked[STAGE_R]),
    .weight          (ring_weight),
    .dec_update      (symbol_valid[STAGE_DEC] & tracked[STAGE_DEC]),
    .dec_ring        (dec_ring),
    .dec_d2          (dec_d2),
    .ring_step       (ring_step),
    .weight_write    (weight_write),
    .weight_ring     (weight_ring),
    .weight_data     (weight_data),
    .read_ring       (slot_index[2:0]),
    .read_weight     (read_weight),
    .read_variance   (read_variance),
    .read_hits       (read_hits),
    .refresh_pending (refresh_pending)
  );

  // Slot results, taken at R or at U2 and returned after Q
  logic        result_at_r;
  logic        result_at_u2;
  logic        result_clk;
  logic [31:0] slot_result;

  assign result_at_r  = slot_valid[STAGE_R] & (slot_pub_read | slot_weight_read);
  assign result_at_u2 = slot_valid[STAGE_U2] & (slot_variance_read | slot_ring_hits_read);

  sdm_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (result_at_r | result_at_u2),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (result_at_r) begin
      slot_result <= slot_pub_read ? {9'd0, read_label[0], read_q[0], read_i[0]} : {24'd0, read_weight};
    end else begin
      slot_result <= slot_variance_read ? {8'd0, read_variance} : {16'd0, read_hits};
    end
  end

  assign slot_done  = slot_valid[STAGE_Q];
  assign slot_rdata = (slot_point_read | slot_hits_read) ? point_read_data : slot_result;

  // Check that the units keep step with the item flags
  assert property (@(posedge core_clk) disable iff (!core_rst_sync) select_valid == symbol_valid[STAGE_R]);
  assert property (@(posedge core_clk) disable iff (!core_rst_sync) lane_valid == {LANES{symbol_valid[STAGE_LLR]}});
  assert property (@(posedge core_clk) disable iff (!core_rst_sync) dec_valid == symbol_valid[STAGE_DEC]);
  assert property (@(posedge core_clk) disable iff (!core_rst_sync) word_valid == symbol_valid[STAGE_WORD]);
  assert property (@(posedge core_clk) disable iff (!core_rst_sync) !point_read_valid || slot_valid[STAGE_Q]);

endmodule
