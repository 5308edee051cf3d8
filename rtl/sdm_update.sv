// Point state update and commit queue

module sdm_update
  import sdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // R stage
  input  logic        r_symbol,
  input  logic        r_write,
  output logic        commit_valid,
  output logic [6:0]  commit_index,
  output logic [7:0]  commit_i,
  output logic [7:0]  commit_q,

  // slot access, held for the whole access
  input  logic [6:0]  slot_index,
  input  logic [7:0]  slot_i,
  input  logic [7:0]  slot_q,
  input  logic        slot_read_hits,

  // decision stage
  input  logic        dec_symbol,
  input  logic        dec_tracked,
  input  logic        dec_write,
  input  logic        dec_read,
  input  logic [6:0]  dec_index,

  // sample of the symbol in U2
  input  logic [7:0]  upd_i,
  input  logic [7:0]  upd_q,
  input  logic [3:0]  point_step,

  // readback of POINT and POINT_HITS
  output logic        read_valid,
  output logic [31:0] read_data,

  // point state SRAM
  output logic        state_rd_men,
  output logic        state_rd_ren,
  output logic [7:0]  state_rd_addr,
  input  logic [31:0] state_rd_data,
  output logic        state_wr_men,
  output logic        state_wr_wen,
  output logic [7:0]  state_wr_addr,
  output logic [31:0] state_wr_data,

  // hit count SRAM
  output logic        hits_rd_men,
  output logic        hits_rd_ren,
  output logic [7:0]  hits_rd_addr,
  input  logic [15:0] hits_rd_data,
  output logic        hits_wr_men,
  output logic        hits_wr_wen,
  output logic [7:0]  hits_wr_addr,
  output logic [15:0] hits_wr_data
);

  localparam int QUEUE_DEPTH = 11;
  localparam int TRAIL = 1 + LANE_LATENCY + DEC_LATENCY + 3;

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

  function automatic logic [7:0] publish(logic [15:7] mean);
    logic [8:0] rounded;
    rounded = {mean[15], mean[15:8]} + {8'd0, mean[7]};
    return (rounded[8:7] == 2'b01) ? 8'd127 : rounded[7:0];
  endfunction

  // Stage D: read both memories at the decided point
  logic       d_read;
  logic       d_any;
  logic [6:0] d_index;

  assign d_read  = (dec_symbol & dec_tracked) | dec_read;
  assign d_any   = d_read | dec_write;
  assign d_index = dec_symbol ? dec_index : slot_index;

  assign state_rd_men  = d_read;
  assign state_rd_ren  = d_read;
  assign state_rd_addr = {1'b0, d_index};
  assign hits_rd_men   = d_read;
  assign hits_rd_ren   = d_read;
  assign hits_rd_addr  = {1'b0, d_index};

  // Stage U1: match against the two forwarding registers
  logic       u1_symbol;
  logic       u1_update;
  logic       u1_write;
  logic       u1_read;
  logic       u1_clk;
  logic [6:0] u1_index;
  logic       u2_symbol;
  logic       u2_update;
  logic       u2_write;
  logic       u2_read;
  logic       u2_match_a;
  logic       u2_match_b;
  logic       u2_clk;
  logic [6:0] u2_index;
  logic       forward_a_valid;
  logic [6:0] forward_a_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u1_symbol  <= 1'b0;
      u1_update  <= 1'b0;
      u1_write   <= 1'b0;
      u1_read    <= 1'b0;
      u2_symbol  <= 1'b0;
      u2_update  <= 1'b0;
      u2_write   <= 1'b0;
      u2_read    <= 1'b0;
      u2_match_a <= 1'b0;
      u2_match_b <= 1'b0;
    end else begin
      u1_symbol  <= dec_symbol;
      u1_update  <= dec_symbol & dec_tracked;
      u1_write   <= dec_write;
      u1_read    <= dec_read;
      u2_symbol  <= u1_symbol;
      u2_update  <= u1_update;
      u2_write   <= u1_write;
      u2_read    <= u1_read;
      u2_match_a <= (u2_update | u2_write) & (u2_index == u1_index);
      u2_match_b <= forward_a_valid & (forward_a_index == u1_index);
    end
  end

  sdm_clock_gate u_u1_gate (
    .clk         (clk),
    .enable      (d_any),
    .test_enable (scan_en),
    .gated_clk   (u1_clk)
  );

  always_ff @(posedge u1_clk) begin
    u1_index <= d_index;
  end

  sdm_clock_gate u_u2_gate (
    .clk         (clk),
    .enable      (u1_update | u1_write | u1_read),
    .test_enable (scan_en),
    .gated_clk   (u2_clk)
  );

  always_ff @(posedge u2_clk) begin
    u2_index <= u1_index;
  end

  // Stage U2: pick the newest state of the point
  logic [15:0]        forward_a_mean_i;
  logic [15:0]        forward_a_mean_q;
  logic [15:0]        forward_a_count;
  logic [15:0]        forward_b_mean_i;
  logic [15:0]        forward_b_mean_q;
  logic [15:0]        forward_b_count;
  logic [15:0]        old_mean_i;
  logic [15:0]        old_mean_q;
  logic [15:0]        old_count;
  logic [3:0]         shift;
  logic [15:0]        new_count;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [16:0] step_i;
  logic signed [16:0] step_q;
  logic [15:0]        new_mean_i;
  logic [15:0]        new_mean_q;
  logic [15:0]        store_mean_i;
  logic [15:0]        store_mean_q;
  logic [15:0]        store_count;
  logic               store;

  always_comb begin
    if (u2_match_a) begin
      old_mean_i = forward_a_mean_i;
      old_mean_q = forward_a_mean_q;
      old_count  = forward_a_count;
    end else if (u2_match_b) begin
      old_mean_i = forward_b_mean_i;
      old_mean_q = forward_b_mean_q;
      old_count  = forward_b_count;
    end else begin
      old_mean_i = state_rd_data[15:0];
      old_mean_q = state_rd_data[31:16];
      old_count  = hits_rd_data;
    end
  end

  // Work out the shift of all three sources at once, off the mean path
  logic [3:0] shift_a;
  logic [3:0] shift_b;
  logic [3:0] shift_memory;

  assign shift_a      = update_shift(forward_a_count, point_step);
  assign shift_b      = update_shift(forward_b_count, point_step);
  assign shift_memory = update_shift(hits_rd_data, point_step);
  assign shift        = u2_match_a ? shift_a : (u2_match_b ? shift_b : shift_memory);

  assign new_count = (old_count == 16'hffff) ? old_count : old_count + 16'd1;

  // Subtract from all three sources before the choice, so that the match
  // flags fan out in parallel with the carry chains
  logic signed [16:0] target_i;
  logic signed [16:0] target_q;
  logic signed [16:0] difference_a_i;
  logic signed [16:0] difference_a_q;
  logic signed [16:0] difference_b_i;
  logic signed [16:0] difference_b_q;
  logic signed [16:0] difference_memory_i;
  logic signed [16:0] difference_memory_q;

  assign target_i            = $signed({upd_i[7], upd_i, 8'd0});
  assign target_q            = $signed({upd_q[7], upd_q, 8'd0});
  assign difference_a_i      = target_i - $signed({forward_a_mean_i[15], forward_a_mean_i});
  assign difference_a_q      = target_q - $signed({forward_a_mean_q[15], forward_a_mean_q});
  assign difference_b_i      = target_i - $signed({forward_b_mean_i[15], forward_b_mean_i});
  assign difference_b_q      = target_q - $signed({forward_b_mean_q[15], forward_b_mean_q});
  assign difference_memory_i = target_i - $signed({state_rd_data[15], state_rd_data[15:0]});
  assign difference_memory_q = target_q - $signed({state_rd_data[31], state_rd_data[31:16]});

  assign difference_i = u2_match_a ? difference_a_i : (u2_match_b ? difference_b_i : difference_memory_i);
  assign difference_q = u2_match_a ? difference_a_q : (u2_match_b ? difference_b_q : difference_memory_q);
  assign step_i       = difference_i >>> shift;
  assign step_q       = difference_q >>> shift;
  assign new_mean_i   = 16'(old_mean_i + step_i);
  assign new_mean_q   = 16'(old_mean_q + step_q);

  // A point write stores 256 times the written centroid and no hits
  assign store        = u2_update | u2_write;
  assign store_mean_i = u2_write ? {slot_i, 8'd0} : new_mean_i;
  assign store_mean_q = u2_write ? {slot_q, 8'd0} : new_mean_q;
  assign store_count  = u2_write ? 16'd0 : new_count;

  assign state_wr_men  = store;
  assign state_wr_wen  = store;
  assign state_wr_addr = {1'b0, u2_index};
  assign state_wr_data = {store_mean_q, store_mean_i};
  assign hits_wr_men   = store;
  assign hits_wr_wen   = store;
  assign hits_wr_addr  = {1'b0, u2_index};
  assign hits_wr_data  = store_count;

  // Forwarding registers, aged by one cycle each
  logic forward_a_clk;
  logic forward_b_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_a_valid <= 1'b0;
    end else begin
      forward_a_valid <= store;
    end
  end

  sdm_clock_gate u_forward_a_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (forward_a_clk)
  );

  always_ff @(posedge forward_a_clk) begin
    forward_a_index  <= u2_index;
    forward_a_mean_i <= store_mean_i;
    forward_a_mean_q <= store_mean_q;
    forward_a_count  <= store_count;
  end

  sdm_clock_gate u_forward_b_gate (
    .clk         (clk),
    .enable      (forward_a_valid),
    .test_enable (scan_en),
    .gated_clk   (forward_b_clk)
  );

  always_ff @(posedge forward_b_clk) begin
    forward_b_mean_i <= forward_a_mean_i;
    forward_b_mean_q <= forward_a_mean_q;
    forward_b_count  <= forward_a_count;
  end

  // Readback of the newest state
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= u2_read;
    end
  end

  sdm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (u2_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= slot_read_hits ? {16'd0, old_count} : {old_mean_q, old_mean_i};
  end

  // Stage Q: publish the new centroid of the symbol, unless a later point
  // write to the same index has already passed R
  logic                 q_symbol;
  logic                 q_update;
  logic [TRAIL-2:0]     write_history;
  logic                 last_clk;
  logic [6:0]           last_point;
  logic                 cancel;
  logic                 push_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_symbol      <= 1'b0;
      q_update      <= 1'b0;
      write_history <= '0;
    end else begin
      q_symbol      <= u2_symbol;
      q_update      <= u2_update;
      write_history <= {write_history[TRAIL-3:0], r_write};
    end
  end

  sdm_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (r_write),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_point <= slot_index;
  end

  assign cancel = (r_write & (forward_a_index == slot_index))
                | ((|write_history) & (forward_a_index == last_point));
  assign push_valid = q_update & ~cancel;

  // Commit queue
  logic [QUEUE_DEPTH-1:0]       entry_valid;
  logic [QUEUE_DEPTH-1:0][6:0]  entry_index;
  logic [QUEUE_DEPTH-1:0][7:0]  entry_i;
  logic [QUEUE_DEPTH-1:0][7:0]  entry_q;
  logic [3:0]                   head;
  logic [3:0]                   tail;
  logic [3:0]                   queued;
  logic [3:0]                   outstanding;
  logic                         pop;
  logic                         push;
  logic [7:0]                   push_i;
  logic [7:0]                   push_q;

  // A symbol in R commits the entry of the symbol eleven ahead of it
  assign pop  = r_symbol & (outstanding == 4'(QUEUE_DEPTH));
  assign push = q_symbol;

  assign push_i = publish(forward_a_mean_i[15:7]);
  assign push_q = publish(forward_a_mean_q[15:7]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head        <= '0;
      tail        <= '0;
      queued      <= '0;
      outstanding <= '0;
    end else begin
      if (pop) begin
        head <= (head == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : head + 4'd1;
      end
      if (push) begin
        tail <= (tail == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : tail + 4'd1;
      end
      queued <= queued + {3'd0, push} - {3'd0, pop};
      if (r_symbol && !pop) begin
        outstanding <= outstanding + 4'd1;
      end
    end
  end

  for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_entry
    logic       fill;
    logic       entry_clk;
    logic [6:0] index;
    logic [7:0] value_i;
    logic [7:0] value_q;

    assign fill = push & (tail == 4'(j));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[j] <= 1'b0;
      end else if (fill) begin
        entry_valid[j] <= push_valid;
      end else if (r_write && index == slot_index) begin
        entry_valid[j] <= 1'b0;
      end
    end

    sdm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fill),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      index   <= forward_a_index;
      value_i <= push_i;
      value_q <= push_q;
    end

    assign entry_index[j] = index;
    assign entry_i[j]     = value_i;
    assign entry_q[j]     = value_q;
  end

  // Select the head entry
  // The pointer is four bits wide for eleven entries, so the choice is decoded to give the
  // unused codes a defined value instead of an out-of-range read.
  logic       head_valid;
  logic [6:0] head_index;
  logic [7:0] head_i;
  logic [7:0] head_q;

  always_comb begin
    head_valid = 1'b0;
    head_index = '0;
    head_i     = '0;
    head_q     = '0;
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (head == 4'(j)) begin
        head_valid = entry_valid[j];
        head_index = entry_index[j];
        head_i     = entry_i[j];
        head_q     = entry_q[j];
      end
    end
  end

  assign commit_valid = pop & head_valid;
  assign commit_index = head_index;
  assign commit_i     = head_i;
  assign commit_q     = head_q;

  // Check the queue, the spacing of point writes and the SRAM ports
  logic [4:0] write_gap;
  logic       collision;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gap <= 5'd31;
      collision <= 1'b0;
    end else begin
      write_gap <= r_write ? 5'd0 : ((write_gap == 5'd31) ? write_gap : write_gap + 5'd1);
      collision <= d_read & store & (state_rd_addr == state_wr_addr);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !r_write || write_gap >= 5'd12);
  assert property (@(posedge clk) disable iff (!rst_n) head < 4'(QUEUE_DEPTH) && tail < 4'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) !pop || queued != 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !push || pop || queued != 4'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) !(r_symbol && r_write));
  assert property (@(posedge clk) disable iff (!rst_n) !collision || (forward_a_valid && forward_a_index == u1_index));

endmodule
