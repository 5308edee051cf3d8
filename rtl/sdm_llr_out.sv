// LLR output FIFO

module sdm_llr_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // issue side
  input  logic        reserve,
  output logic        has_room,

  // LLR word from the pipeline
  input  logic        wr_valid,
  input  logic [41:0] wr_llr,
  input  logic        wr_frame_start,
  input  logic [7:0]  wr_modcod,

  // LLR pins
  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [41:0] llr_data,
  output logic        llr_frame_start,
  output logic [7:0]  llr_modcod,
  output logic        empty,

  // SRAM read port, both memories
  output logic        rd_men,
  output logic        rd_ren,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_dout_low_q,
  input  logic [18:0] rd_dout_high_q,

  // SRAM write port, both memories
  output logic        wr_men,
  output logic        wr_wen,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_din_low,
  output logic [31:0] wr_din_high
);

  localparam int PREFETCH = 3;
  localparam int WORD = 51;
  localparam logic [8:0] CAPACITY = 9'(256 + PREFETCH + 2);

  logic [7:0]                    wr_ptr;
  logic [7:0]                    rd_ptr;
  logic [8:0]                    stored;
  logic                          read_go;
  logic                          bypass;
  logic                          write;
  logic [WORD-1:0]               wr_word;
  logic [WORD-1:0]               land_word;
  logic                          read_sram;
  logic                          read_dout;
  logic [WORD-1:0]               dout_word;
  logic [PREFETCH-1:0]           valid;
  logic [PREFETCH-1:0]           kept;
  logic [PREFETCH-1:0]           valid_next;
  logic [PREFETCH-1:0][WORD-1:0] entry;
  logic                          pop;
  logic                          take;
  logic                          out_load;
  logic                          out_clk;
  logic [WORD-1:0]               out_word;
  logic                          skid_valid;
  logic                          skid_load;
  logic                          skid_clk;
  logic [WORD-1:0]               skid_word;
  logic [8:0]                    reserved;

  // pass a word from the pipeline straight into the prefetch buffer while the
  // SRAMs hold no word, no read of them is under way and the buffer has a
  // free place after this edge's pop; write every other word as it arrives,
  // so that words keep their order either way
  assign bypass = wr_valid & (stored == 9'd0) & ~read_sram & ~read_dout & ~kept[PREFETCH-1];
  assign write  = wr_valid & ~bypass;

  assign wr_men      = write;
  assign wr_wen      = write;
  assign wr_addr     = wr_ptr;
  assign wr_din_low  = wr_llr[31:0];
  assign wr_din_high = {13'd0, wr_frame_start, wr_modcod, wr_llr[41:32]};

  // move the prefetch head into the output buffer while the skid entry is free
  assign pop  = valid[0] & ~skid_valid;
  assign kept = pop ? (valid >> 1) : valid;

  // read ahead while the prefetch buffer has a free place for the word
  assign read_go = (stored != 9'd0)
                 & ~kept[2]
                 & ~(kept[1] & (read_sram | read_dout))
                 & ~(kept[0] & read_sram & read_dout);

  assign rd_men  = read_go;
  assign rd_ren  = read_go;
  assign rd_addr = rd_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr    <= 8'd0;
      rd_ptr    <= 8'd0;
      stored    <= 9'd0;
      read_sram <= 1'b0;
      read_dout <= 1'b0;
      valid     <= '0;
    end else begin
      wr_ptr    <= wr_ptr + {7'd0, write};
      rd_ptr    <= rd_ptr + {7'd0, read_go};
      stored    <= stored + {8'd0, write} - {8'd0, read_go};
      read_sram <= read_go;
      read_dout <= read_sram;
      valid     <= valid_next;
    end
  end

  // land the word from the SRAMs or the passed word behind the last valid
  // entry
  assign dout_word  = {rd_dout_high_q, rd_dout_low_q};
  assign wr_word    = {wr_frame_start, wr_modcod, wr_llr};
  assign land_word  = bypass ? wr_word : dout_word;
  assign valid_next = (read_dout | bypass) ? {kept[PREFETCH-2:0], 1'b1} : kept;

  for (genvar k = 0; k < PREFETCH; k++) begin : g_entry
    logic            entry_clk;
    logic            shift;
    logic            land;
    logic [WORD-1:0] data;

    if (k < PREFETCH - 1) begin : g_shift
      assign shift = pop & valid[k+1];
    end else begin : g_last
      assign shift = 1'b0;
    end

    if (k == 0) begin : g_first
      assign land = (read_dout | bypass) & ~kept[0];
    end else begin : g_next
      assign land = (read_dout | bypass) & ~kept[k] & kept[k-1];
    end

    sdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift | land),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (k < PREFETCH - 1) begin : g_shift_data
      always_ff @(posedge entry_clk) begin
        data <= shift ? entry[k+1] : land_word;
      end
    end else begin : g_last_data
      always_ff @(posedge entry_clk) begin
        data <= land_word;
      end
    end

    assign entry[k] = data;
  end

  // load the output buffer straight from llr_ready, because a registered
  // ready would lose a word at the first stall
  assign take      = llr_valid & llr_ready;
  assign out_load  = (skid_valid | pop) & (~llr_valid | llr_ready);
  assign skid_load = pop & llr_valid & ~llr_ready;

  sdm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  sdm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= skid_valid ? skid_word : entry[0];
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= entry[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      llr_valid  <= skid_valid | pop | (llr_valid & ~llr_ready);
      skid_valid <= skid_valid ? ~llr_ready : skid_load;
    end
  end

  assign llr_data        = out_word[41:0];
  assign llr_modcod      = out_word[49:42];
  assign llr_frame_start = out_word[50];

  // count every issued symbol until its word leaves at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 9'd0;
      has_room <= 1'b0;
    end else begin
      reserved <= reserved + {8'd0, reserve} - {8'd0, take};
      case ({reserve, take})
        2'b10:   has_room <= reserved < CAPACITY - 9'd1;
        2'b01:   has_room <= 1'b1;
        default: has_room <= reserved < CAPACITY;
      endcase
    end
  end

  assign empty = (stored == 9'd0) & ~read_sram & ~read_dout & ~valid[0] & ~llr_valid;

  // check the flow control
  assert property (@(posedge clk) disable iff (!rst_n) !reserve || has_room);
  assert property (@(posedge clk) disable iff (!rst_n) !write || stored < 9'd256);
  assert property (@(posedge clk) disable iff (!rst_n) !read_dout || !kept[PREFETCH-1]);
  assert property (@(posedge clk) disable iff (!rst_n) !(read_dout && bypass));

endmodule
