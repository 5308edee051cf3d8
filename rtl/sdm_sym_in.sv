// Symbol input FIFO

module sdm_sym_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // symbol pins
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [7:0]  sym_i,
  input  logic [7:0]  sym_q,
  input  logic        sym_frame_start,
  input  logic [7:0]  sym_modcod,

  // FIFO head
  output logic        head_valid,
  output logic [7:0]  head_i,
  output logic [7:0]  head_q,
  output logic        head_frame_start,
  output logic [7:0]  head_modcod,
  input  logic        head_pop,
  output logic        fifo_empty,

  // SRAM read port
  output logic        rd_men,
  output logic        rd_ren,
  output logic [7:0]  rd_addr,
  input  logic [24:0] rd_dout_q,

  // SRAM write port
  output logic        wr_men,
  output logic        wr_wen,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_din
);

  localparam int PREFETCH = 4;
  localparam int WORD = 25;

  logic                          accept;
  logic                          in_clk;
  logic                          in_valid;
  logic [WORD-1:0]               in_word;
  logic [7:0]                    wr_ptr;
  logic [7:0]                    rd_ptr;
  logic [8:0]                    stored;
  logic [9:0]                    claimed;
  logic                          room;
  logic                          bypass;
  logic                          write;
  logic                          read_go;
  logic                          read_sram;
  logic                          read_dout;
  logic [PREFETCH-1:0]           valid;
  logic [PREFETCH-1:0]           kept;
  logic [PREFETCH-1:0]           valid_next;
  logic [PREFETCH-1:0][WORD-1:0] entry;

  // take the symbol pins
  assign accept = sym_valid & sym_ready;

  sdm_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_word <= {sym_frame_start, sym_modcod, sym_q, sym_i};
  end

  // pass the word in the pin register straight into the prefetch buffer
  // while the SRAM holds no word, no read of it is under way and the buffer
  // has a free place after this edge's pop; write every other accepted word
  // at the next edge, so that words keep their order either way
  assign bypass = in_valid & (stored == 9'd0) & ~read_sram & ~read_dout & ~kept[PREFETCH-1];
  assign write  = in_valid & ~bypass;

  assign wr_men  = write;
  assign wr_wen  = write;
  assign wr_addr = wr_ptr;
  assign wr_din  = {{(32 - WORD){1'b0}}, in_word};

  // count the word in the pin register, the word that may be taken at this
  // edge and the next one against the SRAM, ignoring reads in progress
  assign claimed = {1'b0, stored} + {9'b0, in_valid} + {9'b0, sym_ready};
  assign room    = claimed < 10'd256;

  // read ahead while the prefetch buffer has a free place for the word
  assign read_go = (stored != 9'd0)
                 & ~valid[3]
                 & ~(valid[2] & (read_sram | read_dout))
                 & ~(valid[1] & read_sram & read_dout);

  assign rd_men  = read_go;
  assign rd_ren  = read_go;
  assign rd_addr = rd_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_ready <= 1'b0;
      in_valid  <= 1'b0;
      wr_ptr    <= 8'd0;
      rd_ptr    <= 8'd0;
      stored    <= 9'd0;
      read_sram <= 1'b0;
      read_dout <= 1'b0;
      valid     <= '0;
    end else begin
      sym_ready <= room;
      in_valid  <= accept;
      wr_ptr    <= wr_ptr + {7'd0, write};
      rd_ptr    <= rd_ptr + {7'd0, read_go};
      stored    <= stored + {8'd0, write} - {8'd0, read_go};
      read_sram <= read_go;
      read_dout <= read_sram;
      valid     <= valid_next;
    end
  end

  // shift the prefetch buffer on a pop and land the word from the SRAM or
  // the passed word behind the last valid entry
  assign kept       = head_pop ? (valid >> 1) : valid;
  assign valid_next = (read_dout | bypass) ? {kept[PREFETCH-2:0], 1'b1} : kept;

  for (genvar k = 0; k < PREFETCH; k++) begin : g_entry
    logic            entry_clk;
    logic            shift;
    logic            land;
    logic [WORD-1:0] data;

    if (k < PREFETCH - 1) begin : g_shift
      assign shift = head_pop & valid[k+1];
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
        data <= shift ? entry[k+1] : (bypass ? in_word : rd_dout_q);
      end
    end else begin : g_last_data
      always_ff @(posedge entry_clk) begin
        data <= bypass ? in_word : rd_dout_q;
      end
    end

    assign entry[k] = data;
  end

  // present the head from flops
  assign head_valid       = valid[0];
  assign head_i           = entry[0][7:0];
  assign head_q           = entry[0][15:8];
  assign head_modcod      = entry[0][23:16];
  assign head_frame_start = entry[0][24];

  assign fifo_empty = ~in_valid & (stored == 9'd0) & ~read_sram & ~read_dout & ~valid[0];

  // check the flow control
  assert property (@(posedge clk) disable iff (!rst_n) !head_pop || head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !write || stored < 9'd256);
  assert property (@(posedge clk) disable iff (!rst_n) !read_dout || !kept[PREFETCH-1]);
  assert property (@(posedge clk) disable iff (!rst_n) !(read_dout && bypass));

endmodule
