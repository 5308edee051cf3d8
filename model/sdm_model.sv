// Demapper reference model

package sdm_model_pkg;

  typedef enum int {ACCESS_NONE, ACCESS_DIRECT, ACCESS_SLOT, ACCESS_CONFIG} access_kind_t;

  typedef struct {
    int unsigned symbol;
    int          point;
    int          ci;
    int          cq;
  } commit_t;

  typedef struct packed {
    logic [41:0] data;
    logic        frame_start;
    logic [7:0]  modcod;
  } llr_word_t;

  localparam int UPDATE_DISTANCE = 12;
  localparam int SNAPSHOT_PERIOD = 1024;
  localparam int REFRESH_DELAY   = 512;
  localparam logic [7:0] REVISION = 8'h02;

  class sdm_model;

    int lanes;

    // configuration
    bit run, hold, freeze;
    int bits, rings, llr_shift, point_step, ring_step, track_modcod;
    int base[8], count_field[8], phase[8];
    int radius2[8], threshold[8];

    // ring state
    int weight[8];
    int variance[8];
    int ring_hits[8];
    bit refresh_pending[8];
    int refresh_weight[8];
    int unsigned refresh_at;
    int tracked_count;

    // point memories and register file
    int  mean_i[128], mean_q[128], point_hits[128];
    bit  point_known[128];
    int  file_i[128], file_q[128], file_label[128];
    commit_t commits[$];

    int unsigned issued;
    int unsigned place;

    // STATUS.llr_stalled as the stalled core_clk edges since the last clear. The ports show
    // only the handshake around the edge that serves a read, so that clear is known to lie
    // between clear_low and clear_high.
    longint unsigned edge_now;
    longint unsigned clear_low, clear_high;
    longint unsigned stall_edges[$];

    // last symbol, for debug prints
    int last_theta, last_near, last_second;
    int last_index[5], last_metric[5];
    int last_decided;

    function new(int lanes_value);
      lanes = lanes_value;
      reset();
    endfunction

    function void reset();
      run = 0; hold = 0; freeze = 0;
      bits = 0; rings = 1; llr_shift = 0; point_step = 0; ring_step = 0; track_modcod = 0;
      for (int r = 0; r < 8; r++) begin
        base[r] = 0; count_field[r] = 0; phase[r] = 0;
        radius2[r] = 0; threshold[r] = 0;
        weight[r] = 0; variance[r] = 0; ring_hits[r] = 0;
        refresh_pending[r] = 0; refresh_weight[r] = 0;
      end
      refresh_at = 0;
      tracked_count = 0;
      for (int k = 0; k < 128; k++) begin
        mean_i[k] = 0; mean_q[k] = 0; point_hits[k] = 0;
        point_known[k] = 0;
        file_i[k] = 0; file_q[k] = 0; file_label[k] = 0;
      end
      commits.delete();
      issued = 0;
      place = 0;
      clear_low = edge_now + 1;
      clear_high = edge_now + 1;
      stall_edges.delete();
    endfunction

    function int ring_count(int r);
      return (count_field[r] == 0) ? 64 : count_field[r];
    endfunction

    static function int sext(int value, int width);
      int shift = 32 - width;
      return (value <<< shift) >>> shift;
    endfunction

    static function int floor_log2(int value);
      int result = 0;
      while ((value >> (result + 1)) != 0) result++;
      return result;
    endfunction

    static function int clip(int value, int low, int high);
      if (value < low) return low;
      if (value > high) return high;
      return value;
    endfunction

    static function int modulo(int value, int divisor);
      int result = value % divisor;
      return (result < 0) ? result + divisor : result;
    endfunction

    // Classify an access by address and direction
    static function access_kind_t kind(bit write, int addr);
      if (addr <= 16'h0004) begin
        if (!write) return ACCESS_DIRECT;
        if (addr == 16'h0001 || addr == 16'h0003) return ACCESS_CONFIG;
        return ACCESS_NONE;
      end
      if (addr >= 16'h0010 && addr <= 16'h001f) return write ? ACCESS_CONFIG : ACCESS_DIRECT;
      if (addr >= 16'h0020 && addr <= 16'h0027) return write ? ACCESS_CONFIG : ACCESS_SLOT;
      if (addr >= 16'h0028 && addr <= 16'h0037) return write ? ACCESS_NONE : ACCESS_SLOT;
      if (addr >= 16'h0100 && addr <= 16'h017f) return ACCESS_SLOT;
      if ((addr >= 16'h0200 && addr <= 16'h027f) || (addr >= 16'h0300 && addr <= 16'h037f))
        return write ? ACCESS_NONE : ACCESS_SLOT;
      return ACCESS_NONE;
    endfunction

    // Bring deferred state up to the place in front of symbol n
    function void settle(int unsigned n);
      while (commits.size() > 0 && commits[0].symbol + UPDATE_DISTANCE <= n) begin
        file_i[commits[0].point] = commits[0].ci;
        file_q[commits[0].point] = commits[0].cq;
        void'(commits.pop_front());
      end
      if (refresh_at != 0 && n >= refresh_at) begin
        for (int r = 0; r < 8; r++)
          if (refresh_pending[r]) begin
            weight[r] = refresh_weight[r];
            refresh_pending[r] = 0;
          end
        refresh_at = 0;
      end
    endfunction

    function bit refresh_waiting();
      for (int r = 0; r < 8; r++)
        if (refresh_pending[r]) return 1;
      return 0;
    endfunction

    // Apply a write at the current place
    function void write(int addr, logic [31:0] data);
      access_kind_t access = kind(1, addr);
      if (access == ACCESS_NONE) return;
      settle(issued);
      place = issued;
      if (addr == 16'h0001) begin
        run = data[0]; hold = data[1]; freeze = data[2];
      end else if (addr == 16'h0003) begin
        bits = data[2:0];
        rings = int'(data[6:4]) + 1;
        llr_shift = data[12:8];
        point_step = data[19:16];
        ring_step = data[23:20];
        track_modcod = data[31:24];
      end else if (addr >= 16'h0010 && addr <= 16'h0017) begin
        base[addr & 7] = data[6:0];
        count_field[addr & 7] = data[14:8];
        phase[addr & 7] = data[25:16];
      end else if (addr >= 16'h0018 && addr <= 16'h001f) begin
        radius2[addr & 7] = data[15:0];
        threshold[addr & 7] = data[31:16];
      end else if (addr >= 16'h0020 && addr <= 16'h0027) begin
        weight[addr & 7] = data[7:0];
        refresh_pending[addr & 7] = 0;
        ring_hits[addr & 7] = 0;
        tracked_count = 0;
      end else if (addr >= 16'h0100 && addr <= 16'h017f) begin
        int k = addr & 127;
        int ci = sext(data[7:0], 8);
        int cq = sext(data[15:8], 8);
        commit_t kept[$];
        file_i[k] = ci;
        file_q[k] = cq;
        file_label[k] = data[22:16];
        mean_i[k] = ci * 256;
        mean_q[k] = cq * 256;
        point_hits[k] = 0;
        point_known[k] = 1;
        foreach (commits[e])
          if (commits[e].point != k) kept.push_back(commits[e]);
        commits = kept;
      end
    endfunction

    // Return the read data at the current place; known is 0 where the value is undefined
    function logic [31:0] read(int addr, output bit known);
      logic [31:0] data = '0;
      known = 1;
      if (kind(0, addr) == ACCESS_SLOT) begin
        settle(issued);
        place = issued;
      end
      if (addr == 16'h0000) data = {16'h5344, 8'(lanes), REVISION};
      else if (addr == 16'h0001) data = {29'd0, freeze, hold, run};
      else if (addr == 16'h0002) known = 0;  // bit 4 comes from status_read
      else if (addr == 16'h0003)
        data = {8'(track_modcod), 4'(ring_step), 4'(point_step), 3'd0, 5'(llr_shift),
                1'b0, 3'(rings - 1), 1'b0, 3'(bits)};
      else if (addr == 16'h0004) data = place;
      else if (addr >= 16'h0010 && addr <= 16'h0017)
        data = {6'd0, 10'(phase[addr & 7]), 1'b0, 7'(ring_count(addr & 7)), 1'b0, 7'(base[addr & 7])};
      else if (addr >= 16'h0018 && addr <= 16'h001f)
        data = {16'(threshold[addr & 7]), 16'(radius2[addr & 7])};
      else if (addr >= 16'h0020 && addr <= 16'h0027) data = 32'(weight[addr & 7]);
      else if (addr >= 16'h0028 && addr <= 16'h002f) data = 32'(variance[addr & 7]);
      else if (addr >= 16'h0030 && addr <= 16'h0037) data = 32'(ring_hits[addr & 7]);
      else if (addr >= 16'h0100 && addr <= 16'h017f) begin
        data = {16'(mean_q[addr & 127]), 16'(mean_i[addr & 127])};
        known = point_known[addr & 127];
      end else if (addr >= 16'h0200 && addr <= 16'h027f) begin
        data = 32'(point_hits[addr & 127]);
        known = point_known[addr & 127];
      end else if (addr >= 16'h0300 && addr <= 16'h037f)
        data = {9'd0, 7'(file_label[addr & 127]), 8'(file_q[addr & 127]), 8'(file_i[addr & 127])};
      return data;
    endfunction

    // One core_clk edge, with or without an LLR stall
    function void llr_edge(longint unsigned number, bit stall);
      edge_now = number;
      if (stall) stall_edges.push_back(number);
    endfunction

    // Whether a stall lies at an edge from first up to, not including, last
    function bit stalled_between(longint unsigned first, longint unsigned last);
      foreach (stall_edges[s]) begin
        if (stall_edges[s] >= last) return 0;
        if (stall_edges[s] >= first) return 1;
      end
      return 0;
    endfunction

    function longint unsigned first_stall_from(longint unsigned number);
      foreach (stall_edges[s])
        if (stall_edges[s] >= number) return stall_edges[s];
      return 64'hffff_ffff_ffff_ffff;
    endfunction

    // A STATUS read served at one edge from first to last returned seen in bit 4. It holds
    // the stalls from the last clear up to that edge, and a stall at that edge stays for the
    // next read. known is 0 where the serving edge would decide the value. The result is 0
    // when no serving edge explains seen, that is when a stall was lost or invented.
    function bit status_read(longint unsigned first, longint unsigned last, bit seen,
                             output bit expected, output bit known);
      bit fewest = stalled_between(clear_high, first);
      bit most = stalled_between(clear_low, last);
      known = fewest == most;
      expected = most;
      if (seen && !most || !seen && fewest) return 0;

      // keep the serving edges that explain the read
      if (seen) begin
        longint unsigned stall = first_stall_from(clear_low);
        clear_low = (stall + 1 > first) ? stall + 1 : first;
        clear_high = last;
      end else begin
        longint unsigned stall = first_stall_from(clear_high);
        clear_low = first;
        clear_high = (stall < last) ? stall : last;
      end
      while (stall_edges.size() > 0 && stall_edges[0] < clear_low) void'(stall_edges.pop_front());
      return 1;
    endfunction

    // Angle in 1/1024 turn
    static function int angle(int i, int q);
      int a[10] = '{2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5};
      int x, y, z, next_x, next_y;
      if (i < 0) begin
        x = -8 * i; y = -8 * q; z = 8192;
      end else begin
        x = 8 * i; y = 8 * q; z = 0;
      end
      for (int k = 0; k < 10; k++) begin
        if (y >= 0) begin
          next_x = x + (y >>> k); next_y = y - (x >>> k); z = z + a[k];
        end else begin
          next_x = x - (y >>> k); next_y = y + (x >>> k); z = z - a[k];
        end
        x = next_x; y = next_y;
      end
      return ((z + 8) & 16383) >> 4;
    endfunction

    // Candidate indices of one ring, in lane order
    function void ring_candidates(int r, int theta, int taken, ref int index[$]);
      int count = ring_count(r);
      int u = modulo(theta - phase[r], 1024) * count;
      int p = u >> 10;
      int f = u & 1023;
      int offsets[$];
      case (taken)
        1: offsets = '{(f < 512) ? 0 : 1};
        2: offsets = '{0, 1};
        3: offsets = '{0, 1, (f < 512) ? -1 : 2};
        4: offsets = '{-1, 0, 1, 2};
        default: offsets = '{-1, 0, 1, 2, (f < 512) ? -2 : 3};
      endcase
      foreach (offsets[o])
        index.push_back((base[r] + modulo(p + offsets[o], count)) & 127);
    endfunction

    // Process one issued symbol and return its LLR word
    function llr_word_t symbol(int i, int q, bit frame_start, int modcod);
      llr_word_t word;
      int a2, near, second, theta;
      int index[$], ring_of[$];
      int d2[$], metric[$];
      int decided;
      bit tracked;

      settle(issued);
      a2 = i * i + q * q;
      theta = angle(i, q);

      // choose rings
      near = 0;
      for (int r = 0; r <= rings - 2; r++)
        if (a2 >= threshold[r]) near++;
      if (rings == 1) second = near;
      else if (near == 0) second = 1;
      else if (near == rings - 1) second = rings - 2;
      else second = (a2 >= radius2[near]) ? near + 1 : near - 1;

      // gather candidates
      if (rings == 1) begin
        ring_candidates(0, theta, lanes, index);
        repeat (lanes) ring_of.push_back(0);
      end else begin
        int near_taken = (lanes == 5) ? 3 : 2;
        int second_taken = (lanes == 3) ? 1 : 2;
        ring_candidates(near, theta, near_taken, index);
        repeat (near_taken) ring_of.push_back(near);
        ring_candidates(second, theta, second_taken, index);
        repeat (second_taken) ring_of.push_back(second);
      end

      // metrics and decision
      decided = 0;
      foreach (index[l]) begin
        int di = i - file_i[index[l]];
        int dq = q - file_q[index[l]];
        d2.push_back(di * di + dq * dq);
        metric.push_back(d2[l] * weight[ring_of[l]]);
        if (metric[l] < metric[decided]) decided = l;
      end

      // bit LLRs
      word.data = '0;
      for (int b = 0; b < 7; b++) begin
        int m1 = -1, m0 = -1, llr;
        if (b >= bits) continue;
        foreach (index[l]) begin
          if (file_label[index[l]] & (1 << b)) begin
            if (m1 < 0 || metric[l] < m1) m1 = metric[l];
          end else begin
            if (m0 < 0 || metric[l] < m0) m0 = metric[l];
          end
        end
        if (m1 < 0) llr = 31;
        else if (m0 < 0) llr = -31;
        else llr = clip((m1 - m0) >>> llr_shift, -31, 31);
        word.data[6*b +: 6] = 6'(llr);
      end
      word.frame_start = frame_start;
      word.modcod = 8'(modcod);

      last_theta = theta; last_near = near; last_second = second;
      foreach (index[l]) begin
        last_index[l] = index[l];
        last_metric[l] = metric[l];
      end
      last_decided = index[decided];

      // tracking
      tracked = !freeze && (modcod == track_modcod);
      if (tracked) begin
        int k = index[decided];
        int r = ring_of[decided];
        int s, ci, cq;
        commit_t entry;
        if (!point_known[k])
          $error("model: tracked symbol %0d decides point %0d, whose state is undefined", issued, k);
        if (point_hits[k] < 65535) point_hits[k]++;
        s = floor_log2(point_hits[k]);
        if (s > point_step) s = point_step;
        mean_i[k] = mean_i[k] + ((256 * i - mean_i[k]) >>> s);
        mean_q[k] = mean_q[k] + ((256 * q - mean_q[k]) >>> s);
        ci = clip((mean_i[k] + 128) >>> 8, -128, 127);
        cq = clip((mean_q[k] + 128) >>> 8, -128, 127);
        entry.symbol = issued; entry.point = k; entry.ci = ci; entry.cq = cq;
        commits.push_back(entry);

        if (ring_hits[r] < 65535) ring_hits[r]++;
        s = floor_log2(ring_hits[r]);
        if (s > ring_step) s = ring_step;
        variance[r] = variance[r] + ((128 * d2[decided] - variance[r]) >>> s);

        tracked_count++;
        if (tracked_count == SNAPSHOT_PERIOD) begin
          tracked_count = 0;
          for (int g = 0; g < 8; g++)
            if (ring_hits[g] != 0) begin
              refresh_pending[g] = 1;
              // a variance above 2^20 gives the least weight, 1, so that distance still counts
              refresh_weight[g] = (variance[g] <= 4096) ? 255 : (variance[g] > (1 << 20)) ? 1 : (1 << 20) / variance[g];
            end
          refresh_at = issued + REFRESH_DELAY;
        end
      end

      issued++;
      return word;
    endfunction

  endclass

endpackage
