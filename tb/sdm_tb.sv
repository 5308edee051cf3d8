// Demapper testbench

`timescale 1ns/1ps

module sdm_tb;
  import sdm_model_pkg::*;
  import sdm_stimulus_pkg::*;

  localparam int RESET_CYCLES = 32;
  localparam int ADDR_CTRL = 16'h0001;
  localparam int ADDR_STATUS = 16'h0002;
  localparam int ADDR_MODE = 16'h0003;
  localparam int ADDR_PLACE = 16'h0004;
  localparam int ADDR_GEOM = 16'h0010;
  localparam int ADDR_RADIUS = 16'h0018;
  localparam int ADDR_WEIGHT = 16'h0020;
  localparam int ADDR_VAR = 16'h0028;
  localparam int ADDR_HITS = 16'h0030;
  localparam int ADDR_POINT = 16'h0100;
  localparam int ADDR_POINT_HITS = 16'h0200;
  localparam int ADDR_POINT_PUB = 16'h0300;

  // clocks and resets
  real  period_ns = 7.5;
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 1;
  logic cfg_rst_n = 1;

  // symbol input
  logic        sym_valid = 0;
  logic        sym_ready;
  logic [7:0]  sym_i = 0;
  logic [7:0]  sym_q = 0;
  logic        sym_frame_start = 0;
  logic [7:0]  sym_modcod = 0;

  // LLR output
  logic        llr_valid;
  logic        llr_ready = 0;
  logic [41:0] llr_data;
  logic        llr_frame_start;
  logic [7:0]  llr_modcod;

  // register port
  logic        reg_req = 0;
  logic        reg_we = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // scan and SRAM test
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;
  logic        bist_en = 0;
  logic [2:0]  bist_sel = 0;
  logic        bist_port = 0;
  logic        bist_men = 0;
  logic        bist_wen = 0;
  logic        bist_ren = 0;
  logic [7:0]  bist_addr = 0;
  logic [31:0] bist_din = 0;
  logic [31:0] bist_dout;

  sdm dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_i           (sym_i),
    .sym_q           (sym_q),
    .sym_frame_start (sym_frame_start),
    .sym_modcod      (sym_modcod),
    .llr_valid       (llr_valid),
    .llr_ready       (llr_ready),
    .llr_data        (llr_data),
    .llr_frame_start (llr_frame_start),
    .llr_modcod      (llr_modcod),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .bist_en         (bist_en),
    .bist_sel        (bist_sel),
    .bist_port       (bist_port),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_dout       (bist_dout)
  );

  // core clock from the plusarg, configuration clock at 20 ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Between handshakes the bench lengthens one high phase of cfg_clk, to move its phase
  // against core_clk (cfg_high_end, below). No phase is ever shortened.
  initial begin
    real offset = 3.3;
    longint stretch_ps;
    void'($value$plusargs("cfg_offset=%f", offset));
    #(offset);
    forever begin
      #10 cfg_clk = 1;
      #10;
      stretch_ps = cfg_high_end();
      if (stretch_ps > 0) #(stretch_ps / 1000.0);
      cfg_clk = 0;
    end
  end

  // assert both resets before the first clock edge, so that they act on any start state
  initial begin
    #0.5;
    core_rst_n = 0;
    cfg_rst_n = 0;
  end

  // run state
  string       test_name = "workload";
  int          max_errors = 1;
  int          errors = 0;
  sdm_model    model;
  int          lanes = 0;
  constellation shape;
  symbol_source source;

  // stream bookkeeping
  symbol_t     stimulus_q[$];
  symbol_t     accepted_q[$];
  llr_word_t   expected_q[$];
  string       expected_note[$];
  llr_word_t   received_q[$];
  int unsigned accepted_total = 0;
  int unsigned received_total = 0;
  int unsigned compared_total = 0;
  int unsigned compared_run = 0;
  int unsigned llr_inside = 0;
  int unsigned llr_high = 0;
  int unsigned llr_low = 0;
  int unsigned frame_starts[$];
  bit          access_open = 0;
  int unsigned open_low = 0;
  bit          place_known = 1;
  bit          no_output_expected = 0;
  bit          fast_setup = 0;
  bit          raise_now = 0;
  int          last_handshake = 0;
  int unsigned access_count = 0;
  int unsigned slot_count = 0;
  longint unsigned cycle = 0;

  // LLR stall flag
  longint unsigned core_edges = 0;
  longint unsigned edges_at_cfg_posedge = 0;
  realtime         core_posedge_time = 0;
  string           flag_case = "STATUS read";
  int unsigned     flag_reads = 0;
  int unsigned     flag_exact = 0;
  longint unsigned status_first = 0;
  longint unsigned status_last = 0;
  bit              ready_low = 0;
  longint unsigned stall_edge = 0;
  bit              stall_placed = 0;
  bit              stream_unchecked = 0;
  bit              port_unchecked = 0;

  // traffic shape
  int gap_percent = 0;
  int tracked_since = 0;
  int stall_percent = 0;
  int stall_burst_percent = 0;
  int stall_left = 0;

  // throughput window
  bit              measure_armed = 0;
  bit              measure_started = 0;
  bit              measure_done = 0;
  longint unsigned measure_start = 0;
  longint unsigned measure_length = 10000;
  int unsigned     measure_count = 0;

  // reset bookkeeping
  realtime core_reset_fall = 0;
  realtime last_cfg_posedge = 0;
  realtime ack_rise_time = 0;
  logic [31:0] ack_rdata = 0;

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL: %s (test %s, at %0.1f ns)", reason, test_name, $realtime);
    if (errors >= max_errors) $fatal(1, "BENCH FAIL: %s", reason);
    else $error("BENCH FAIL: %s", reason);
  endfunction

  function automatic string llr_text(logic [41:0] data);
    string text = "";
    for (int b = 6; b >= 0; b--) text = {text, $sformatf(" %3d", $signed(data[6*b +: 6]))};
    return text;
  endfunction

  // Run the model over one accepted symbol
  string last_note = "";

  function automatic void model_step();
    symbol_t s = accepted_q.pop_front();
    llr_word_t word = model.symbol(s.i, s.q, s.frame_start, s.modcod);
    expected_q.push_back(word);

    // count the LLRs of the bits in use against the clip
    for (int b = 0; b < model.bits; b++)
      if ($signed(word.data[6*b +: 6]) >= 31) llr_high++;
      else if ($signed(word.data[6*b +: 6]) <= -31) llr_low++;
      else llr_inside++;
    expected_note.push_back($sformatf(
      "symbol %0d (%0d, %0d) fs %0d modcod %0h theta %0d rings %0d/%0d candidates %0d %0d %0d %0d %0d metrics %0d %0d %0d %0d %0d decided %0d",
      model.issued - 1, s.i, s.q, s.frame_start, s.modcod, model.last_theta, model.last_near, model.last_second,
      model.last_index[0], model.last_index[1], model.last_index[2], model.last_index[3], lanes > 4 ? model.last_index[4] : -1,
      model.last_metric[0], model.last_metric[1], model.last_metric[2], model.last_metric[3], lanes > 4 ? model.last_metric[4] : -1,
      model.last_decided));
  endfunction

  // Compare what can be compared without passing an open access
  function automatic void pump();
    int unsigned limit;
    if (model == null) return;
    limit = access_open ? open_low : received_total;
    while (model.issued < limit && accepted_q.size() > 0) model_step();
    while (expected_q.size() > 0 && received_q.size() > 0) begin
      llr_word_t want = expected_q.pop_front();
      llr_word_t got = received_q.pop_front();
      string note = expected_note.pop_front();
      last_note = note;
      if (got.data !== want.data || got.frame_start !== want.frame_start || got.modcod !== want.modcod) begin
        $display("  expected llr%s fs %0d modcod %02h", llr_text(want.data), want.frame_start, want.modcod);
        $display("  received llr%s fs %0d modcod %02h", llr_text(got.data), got.frame_start, got.modcod);
        $display("  %s", note);
        fail($sformatf("LLR word %0d since the last core reset differs from the model", compared_total));
      end
      compared_total++;
      compared_run++;
    end
    if (received_total > accepted_total) fail("LLR word with no accepted symbol behind it");
  endfunction

  // Advance the model to a known place
  function automatic void advance(int unsigned place);
    while (model.issued < place) begin
      if (accepted_q.size() == 0) begin
        fail($sformatf("place %0d lies beyond the %0d accepted symbols", place, accepted_total));
        return;
      end
      model_step();
    end
  endfunction

  always @(posedge core_clk) begin
    core_edges++;
    core_posedge_time = $realtime;
  end

  // Sample and drive both streams at the falling edge. The outputs are registered, so what
  // is seen here is exactly what the next rising edge transfers.
  symbol_t   offer;
  bit        offer_active = 0;
  bit        sym_taken = 0;
  bit        llr_waiting = 0;
  llr_word_t llr_held;

  always @(negedge core_clk) begin
    llr_word_t now;
    cycle++;

    // pick llr_ready
    if (ready_low || core_edges + 1 == stall_edge) begin
      llr_ready = 0;
      if (core_edges + 1 == stall_edge) stall_placed = (llr_valid === 1'b1);
    end else if (stall_left > 0) begin
      llr_ready = 0;
      stall_left--;
    end else if (random_percent() < stall_percent) begin
      llr_ready = 0;
      if (random_percent() < stall_burst_percent) stall_left = $urandom_range(24, 1);
    end else llr_ready = 1;

    // take LLR words
    now.data = llr_data;
    now.frame_start = llr_frame_start;
    now.modcod = llr_modcod;
    if (!core_rst_n) begin
      if (sym_ready !== 1'b0 || llr_valid !== 1'b0) fail("sym_ready or llr_valid high in core reset");
      llr_waiting = 0;
    end else if (stream_unchecked) begin
      llr_waiting = 0;
    end else begin
      if (llr_waiting && (llr_valid !== 1'b1 || now !== llr_held))
        fail("LLR word changed or withdrawn before it was taken");
      if (llr_valid === 1'b1 && no_output_expected) fail("LLR word before CTRL.run was set");
      if (llr_valid === 1'b1 && llr_ready) begin
        received_q.push_back(now);
        received_total++;
        if (measure_armed && !measure_started) begin
          measure_started = 1;
          measure_start = cycle;
        end
        if (measure_started && !measure_done && cycle < measure_start + measure_length) measure_count++;
      end
      if (measure_started && cycle >= measure_start + measure_length) measure_done = 1;
      llr_waiting = (llr_valid === 1'b1) && !llr_ready;
      llr_held = now;
    end

    // tell the model whether the next edge stalls
    if (model != null) model.llr_edge(core_edges + 1, core_rst_n && llr_valid === 1'b1 && !llr_ready);

    // offer symbols
    if (sym_taken) offer_active = 0;
    if (!offer_active && stimulus_q.size() > 0 && !(random_percent() < gap_percent)) begin
      offer = stimulus_q.pop_front();
      offer_active = 1;
    end
    sym_valid = offer_active;
    if (offer_active) begin
      sym_i = 8'(offer.i);
      sym_q = 8'(offer.q);
      sym_frame_start = offer.frame_start;
      sym_modcod = 8'(offer.modcod);
    end else begin
      sym_i = 8'($urandom);
      sym_q = 8'($urandom);
      sym_frame_start = 1'($urandom);
      sym_modcod = 8'($urandom);
    end
    sym_taken = offer_active && core_rst_n && (sym_ready === 1'b1);
    if (sym_taken) begin
      accepted_q.push_back(offer);
      if (offer.frame_start) frame_starts.push_back(accepted_total);
      accepted_total++;
    end

    latency_negedge();
    pump();
  end

  // register port checks
  bit ack_before = 0;

  always @(posedge cfg_clk) begin
    last_cfg_posedge = $realtime;
    edges_at_cfg_posedge = core_edges;
  end

  always @(negedge cfg_clk) begin
    if (reg_ack === 1'b1 && !port_unchecked) begin
      if (!ack_before) begin
        ack_rise_time = last_cfg_posedge;
        ack_rdata = reg_rdata;
      end
      if (!cfg_rst_n) fail("reg_ack high in cfg reset");
      if (!ack_before && !core_rst_n && core_reset_fall < last_cfg_posedge) fail("reg_ack raised in core reset");
      if (ack_before) fail("reg_ack high for more than one cycle");
      if (!reg_req) fail("reg_ack with no request");
    end
    ack_before = (reg_ack === 1'b1);
  end

  // cfg_clk phase against core_clk
  // The bench moves the phase of cfg_clk against core_clk between handshakes, so that the
  // crossings of a test meet every phase relation of two free-running clocks, as at 150 MHz
  // against 50 MHz, where 20 ns is three core_clk periods less 2 ps. A move lengthens the high
  // phase after a rising edge of cfg_clk at which reg_req was low, once per handshake, while
  // reg_ack is low, both resets are high, and neither has changed for three rising edges. The
  // k-th move makes the lag of cfg_clk behind a plain 20 ns clock k times 0.118 of a core_clk
  // period, modulo the period, so that each move costs 0.118 of a period. The step,
  // (sqrt(5) - 2) / 2, spreads the lags evenly over the period. A move that would put a rising
  // edge within 2% of a period of a core_clk edge lengthens the phase by 4% of a period more.
  // The stall sweep places a falling edge a quarter of the way into one third of the period.
  localparam real PHASE_STEP = 0.1180339887;
  bit      move_armed = 0;
  int      place_third = -1;
  int      phase_moves = 0;
  longint  moved_ps = 0;
  bit      req_at_edge = 0;
  bit      ack_seen = 0;
  int      edge_third = 0;
  int      reset_events = 0;
  int      reset_quiet_edges = 0;
  logic    core_rst_last = 1;
  logic    cfg_rst_last = 1;

  // Crossing events (a request, an acknowledge, the assertion or release of either reset) by
  // the third of the core_clk period in which the rising edge of cfg_clk that meets them falls:
  // for the whole test, and for the open section
  int      test_thirds[3] = '{0, 0, 0};
  int      section_thirds[3] = '{0, 0, 0};
  string   section_name = "";

  function automatic longint core_period_ps();
    return 2 * longint'(period_ns * 500.0);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Place of a time in the core_clk period, in ps after a rising edge of core_clk
  function automatic longint core_position_ps(longint t_ps);
    longint period = core_period_ps();
    longint place = (t_ps - period / 2) % period;
    return (place < 0) ? place + period : place;
  endfunction

  function automatic int third_at(longint t_ps);
    return int'(core_position_ps(t_ps) * 3 / core_period_ps());
  endfunction

  // Called at the end of each high phase of cfg_clk: the time in ps by which to lengthen it
  function automatic longint cfg_high_end();
    longint t = now_ps();
    longint period = core_period_ps();
    longint stretch, place;
    real fraction;
    if (reg_req !== 1'b0 || req_at_edge || reg_ack !== 1'b0 || cfg_rst_n !== 1'b1 || core_rst_n !== 1'b1 ||
        reset_quiet_edges < 3) return 0;
    if (place_third >= 0) begin
      // the falling edge a quarter of the way into the third
      stretch = period * (4 * place_third + 1) / 12 - core_position_ps(t);
      place_third = -1;
    end else if (move_armed) begin
      phase_moves++;
      fraction = phase_moves * PHASE_STEP;
      fraction -= $floor(fraction);
      stretch = longint'(fraction * period) - moved_ps % period;
      stretch = ((stretch % period) + period) % period;
      place = core_position_ps(t + 10000 + stretch) % (period / 2);
      if (place < period / 50 || place > period / 2 - period / 50) stretch += period / 25;
    end else return 0;
    move_armed = 0;
    stretch = ((stretch % period) + period) % period;
    stretch -= stretch % 2;
    moved_ps += stretch;
    return stretch;
  endfunction

  function automatic void crossing(int third);
    test_thirds[third]++;
    if (section_name != "") section_thirds[third]++;
  endfunction

  function automatic void report_thirds(string name, int counts[3]);
    $display("[%0.1f ns] phase section %s: %0d, %0d and %0d crossing events in thirds 0, 1 and 2 of core_clk",
             $realtime, name, counts[0], counts[1], counts[2]);
    for (int third = 0; third < 3; third++)
      if (counts[third] == 0)
        fail($sformatf("phase section %s: no crossing event in third %0d of the core_clk period", name, third));
  endfunction

  function automatic void open_section(string name);
    section_name = name;
    section_thirds = '{0, 0, 0};
  endfunction

  function automatic void close_section();
    report_thirds(section_name, section_thirds);
    section_name = "";
  endfunction

  always @(core_rst_n)
    if (core_rst_n !== core_rst_last) begin
      reset_events++;
      core_rst_last = core_rst_n;
    end

  always @(cfg_rst_n)
    if (cfg_rst_n !== cfg_rst_last) begin
      reset_events++;
      cfg_rst_last = cfg_rst_n;
    end

  // requests and reset changes meet the rising edge that samples them
  always @(posedge cfg_clk) begin
    edge_third = third_at(now_ps());
    if (reg_req === 1'b1 && !req_at_edge) crossing(edge_third);
    if (reg_req !== 1'b1 && req_at_edge) move_armed = 1;
    if (reg_req === 1'b1) move_armed = 0;
    req_at_edge = (reg_req === 1'b1);
    if (reset_events > 0) reset_quiet_edges = 0;
    else if (reset_quiet_edges < 3) reset_quiet_edges++;
    for (; reset_events > 0; reset_events--) crossing(edge_third);
  end

  // an acknowledge meets the rising edge that raised it
  always @(negedge cfg_clk) begin
    if (reg_ack === 1'b1 && !ack_seen) crossing(edge_third);
    ack_seen = (reg_ack === 1'b1);
  end

  // The read was served at one of the core_clk edges from the request to reg_ack
  function automatic void check_stall_flag(longint unsigned first, longint unsigned last, logic seen);
    bit expected, known;
    status_first = first;
    status_last = last;
    if (model == null) return;
    flag_reads++;
    if (seen !== 1'b0 && seen !== 1'b1) begin
      fail($sformatf("%s: STATUS.llr_stalled reads %b", flag_case, seen));
      return;
    end
    if (!model.status_read(first, last, seen, expected, known)) begin
      string reason = seen ? "no stall since the last clear" : "a stall was lost";
      fail($sformatf("%s: STATUS.llr_stalled read %0d, expected %0d (%s)", flag_case, seen, expected, reason));
    end
    if (known) flag_exact++;
  endfunction

  // One handshake; keep leaves reg_req high for a request that follows at once
  task automatic port_cycle(input bit we, input int addr, input logic [31:0] wdata, input bit keep,
                               output logic [31:0] rdata, output int unsigned high);
    int waited = 0;
    longint unsigned first_edge;
    if (raise_now) raise_now = 0;
    else @(negedge cfg_clk);
    reg_req = 1;
    reg_we = we;
    reg_addr = 16'(addr);
    reg_wdata = wdata;
    first_edge = core_edges + 1;
    forever begin
      @(negedge cfg_clk);
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no reg_ack for address %04h", addr));
        break;
      end
    end
    rdata = reg_rdata;
    last_handshake = waited + 1;
    if (we && rdata !== 0) fail($sformatf("write to %04h acknowledged with data %08h", addr, rdata));
    if (!we && addr == ADDR_STATUS) check_stall_flag(first_edge, edges_at_cfg_posedge, rdata[4]);
    @(posedge cfg_clk);
    high = accepted_total;
    access_count++;
    if (!keep) begin
      @(negedge cfg_clk);
      reg_req = 0;
      reg_we = 1'($urandom);
      reg_addr = 16'($urandom);
      reg_wdata = $urandom;
    end
  endtask

  // Learn the place of a slot access or configuration write and apply it to the model
  task automatic settle_access(input bit we, input int addr, input logic [31:0] wdata, input logic [31:0] rdata,
                               input int unsigned low, input int unsigned high, input bit read_place);
    logic [31:0] place_word;
    int unsigned place, dummy;
    bit known;
    logic [31:0] want;
    if (read_place) begin
      port_cycle(0, ADDR_PLACE, 0, 0, place_word, dummy);
      place = place_word;
      if (low == high && place != low)
        fail($sformatf("PLACE %0d after an access in idle, expected %0d", place, low));
    end else place = low;
    if (place < low || place > high)
      fail($sformatf("place %0d of access %04h outside %0d to %0d", place, addr, low, high));
    if (place < model.issued && place_known)
      fail($sformatf("place %0d of access %04h before the symbols already modelled (%0d)", place, addr, model.issued));
    advance(place);
    if (we) model.write(addr, wdata);
    else begin
      want = model.read(addr, known);
      if (known && rdata !== want)
        fail($sformatf("read of %04h at place %0d gave %08h, expected %08h", addr, place, rdata, want));
    end
    place_known = 1;
    slot_count++;
  endtask

  // One register access, checked against the model
  task automatic serve_access(input bit we, input int addr, input logic [31:0] wdata, output logic [31:0] rdata);
    access_kind_t kind = sdm_model::kind(we, addr);
    int unsigned low, high;
    bit known;
    logic [31:0] want;
    if (kind == ACCESS_SLOT || kind == ACCESS_CONFIG) begin
      bit read_place = !fast_setup || random_percent() < 15;
      low = received_total;
      if (!access_open) open_low = low;
      access_open = 1;
      port_cycle(we, addr, wdata, read_place && random_percent() < 50, rdata, high);
      if (low != high) read_place = 1;
      settle_access(we, addr, wdata, rdata, low, high, read_place);
      access_open = 0;
      pump();
    end else begin
      port_cycle(we, addr, wdata, 0, rdata, high);
      if (kind == ACCESS_DIRECT) begin
        want = model.read(addr, known);
        if (addr == ADDR_PLACE && !place_known) known = 0;
        if (known && rdata !== want)
          fail($sformatf("direct read of %04h gave %08h, expected %08h", addr, rdata, want));
      end else if (rdata !== 0) fail($sformatf("access to unnamed or read-only %04h gave %08h", addr, rdata));
    end
  endtask

  // Every handshake runs in one server process, because the simulator copies a task into each of its callers
  typedef enum int {REQUEST_RAW, REQUEST_CHECKED, REQUEST_SETTLE} request_kind_t;
  request_kind_t request_kind = REQUEST_RAW;
  bit            request_valid = 0;
  bit            request_we = 0;
  int            request_addr = 0;
  logic [31:0]   request_wdata = 0;
  logic [31:0]   request_rdata = 0;
  int unsigned   request_low = 0;
  int unsigned   request_high = 0;

  initial forever begin
    wait (request_valid);
    case (request_kind)
      REQUEST_RAW: port_cycle(request_we, request_addr, request_wdata, 0, request_rdata, request_high);
      REQUEST_CHECKED: serve_access(request_we, request_addr, request_wdata, request_rdata);
      default: settle_access(request_we, request_addr, request_wdata, request_rdata, request_low, request_high, 1);
    endcase
    request_valid = 0;
  end

  task automatic post(input request_kind_t kind, input bit we, input int addr, input logic [31:0] wdata);
    request_kind = kind;
    request_we = we;
    request_addr = addr;
    request_wdata = wdata;
    request_valid = 1;
    wait (!request_valid);
  endtask

  task automatic port_transfer(input bit we, input int addr, input logic [31:0] wdata,
                               output logic [31:0] rdata, output int unsigned high);
    post(REQUEST_RAW, we, addr, wdata);
    rdata = request_rdata;
    high = request_high;
  endtask

  task automatic access(input bit we, input int addr, input logic [31:0] wdata, output logic [31:0] rdata);
    post(REQUEST_CHECKED, we, addr, wdata);
    rdata = request_rdata;
  endtask

  task automatic settle_later(input bit we, input int addr, input logic [31:0] rdata, input int unsigned low,
                              input int unsigned high);
    request_rdata = rdata;
    request_low = low;
    request_high = high;
    post(REQUEST_SETTLE, we, addr, 0);
  endtask

  task automatic write(input int addr, input logic [31:0] data);
    logic [31:0] rdata;
    access(1, addr, data, rdata);
  endtask

  task automatic read(input int addr, output logic [31:0] data);
    access(0, addr, 0, data);
  endtask

  task automatic check(input int addr);
    logic [31:0] data;
    access(0, addr, 0, data);
  endtask

  task automatic read_status(output logic [31:0] status);
    int unsigned high;
    port_transfer(0, ADDR_STATUS, 0, status, high);
    if (status[31:5] !== 0) fail($sformatf("STATUS %08h has bits outside its fields", status));
  endtask

  task automatic expect_place(input int unsigned place);
    logic [31:0] data;
    int unsigned high;
    port_transfer(0, ADDR_PLACE, 0, data, high);
    if (data !== place) fail($sformatf("PLACE is %0d, expected %0d", data, place));
  endtask

  // Wait until every offered symbol has come back
  task automatic do_drain();
    int limit_cycles = 200000;
    int waited = 0;
    while (stimulus_q.size() > 0 || offer_active || received_total < accepted_total || access_open) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("stream stuck: %0d queued, %0d accepted, %0d received",
                       stimulus_q.size(), accepted_total, received_total));
        return;
      end
    end
    repeat (4) @(negedge core_clk);
    advance(accepted_total);
    pump();
    if (expected_q.size() != 0 || received_q.size() != 0)
      fail($sformatf("%0d expected and %0d received words left over", expected_q.size(), received_q.size()));
  endtask

  task automatic send(input int count);
    repeat (count) begin
      symbol_t s = source.next();
      stimulus_q.push_back(s);
      if (s.modcod == track_modcod) tracked_since++;
    end
  endtask

  task automatic send_symbol(input int i, input int q, input bit frame_start, input int modcod);
    symbol_t s;
    s.i = i; s.q = q; s.frame_start = frame_start; s.modcod = modcod;
    stimulus_q.push_back(s);
  endtask

  // Assert core_rst_n just after a rising edge, so that no transfer counted at the falling
  // edge before it is lost to the reset.
  task automatic assert_core_reset();
    @(posedge core_clk);
    #0.5;
    core_rst_n = 0;
    core_reset_fall = $realtime;
    advance(received_total);
    pump();
    accepted_q.delete();
    expected_q.delete();
    expected_note.delete();
    received_q.delete();
    frame_starts.delete();
    accepted_total = 0;
    received_total = 0;
    access_open = 0;
    model.reset();
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #0.5;
    core_rst_n = 1;
  endtask

  task automatic core_reset_pulse();
    assert_core_reset();
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    release_core_reset();
  endtask

  // constellation set-up
  function automatic logic [31:0] mode_word(int bits, int rings, int shift, int point_step, int ring_step, int modcod);
    return {8'(modcod), 4'(ring_step), 4'(point_step), 3'd0, 5'(shift), 1'b0, 3'(rings - 1), 1'b0, 3'(bits)};
  endfunction

  int llr_shift = 9;
  int point_step = 5;
  int ring_step = 6;
  int track_modcod = 8'h21;
  logic [31:0] ctrl_word = 0;

  task automatic load_mode();
    write(ADDR_MODE, mode_word(shape.bits, shape.rings, llr_shift, point_step, ring_step, track_modcod));
  endtask

  task automatic do_load_points();
    fast_setup = 1;
    for (int n = 0; n < shape.size; n++) begin
      int r = shape.ring_of(n);
      int k = n;
      for (int s = 0; s < r; s++) k -= shape.count[s];
      write(ADDR_POINT + shape.index(r, k), shape.point_word(n));
    end
    fast_setup = 0;
  endtask

  task automatic do_load_shape(input int order, input int base);
    shape = new(order, base);
    source = new(shape);
    source.track_modcod = track_modcod;
    $display("[%0.1f ns] loading %s at base %0d", $realtime, shape.name, shape.base0);
    load_mode();
    for (int r = 0; r < 8; r++) begin
      write(ADDR_GEOM + r, shape.geom_word(r));
      write(ADDR_RADIUS + r, shape.radius_word(r));
      write(ADDR_WEIGHT + r, shape.weight[r]);
    end
    do_load_points();
  endtask

  task automatic set_ctrl(input bit run, input bit hold, input bit freeze);
    ctrl_word = {29'd0, freeze, hold, run};
    write(ADDR_CTRL, ctrl_word);
  endtask

  // Read back a random piece of tracking state
  task automatic do_random_readback();
    int choice = $urandom_range(5, 0);
    int k = shape.index(0, 0) + $urandom_range(shape.size - 1, 0);
    case (choice)
      0: check(ADDR_POINT + (k & 127));
      1: check(ADDR_POINT_HITS + (k & 127));
      2: check(ADDR_POINT_PUB + (k & 127));
      3: check(ADDR_WEIGHT + $urandom_range(7, 0));
      4: check(ADDR_VAR + $urandom_range(7, 0));
      default: check(ADDR_HITS + $urandom_range(7, 0));
    endcase
  endtask

  // Write a point of the shape with its centroid moved a little
  task automatic do_random_point_write();
    int n = $urandom_range(shape.size - 1, 0);
    int r = shape.ring_of(n);
    int k = n;
    int move_i = $urandom_range(4, 0);
    int move_q = $urandom_range(4, 0);
    logic [31:0] word;
    for (int s = 0; s < r; s++) k -= shape.count[s];
    word = shape.point_word(n);
    word[7:0] = 8'(clip8(real'($signed(word[7:0]) + move_i - 2)));
    word[15:8] = 8'(clip8(real'($signed(word[15:8]) + move_q - 2)));
    write(ADDR_POINT + shape.index(r, k), word);
  endtask

  task automatic do_check_all_state();
    for (int r = 0; r < 8; r++) begin
      check(ADDR_WEIGHT + r);
      check(ADDR_VAR + r);
      check(ADDR_HITS + r);
    end
    for (int n = 0; n < shape.size; n += 7) begin
      int k = (shape.base0 + n) & 127;
      check(ADDR_POINT + k);
      check(ADDR_POINT_HITS + k);
      check(ADDR_POINT_PUB + k);
    end
  endtask

  task automatic do_check_config();
    check(16'h0000);
    check(ADDR_CTRL);
    check(ADDR_MODE);
    check(ADDR_PLACE);
    for (int r = 0; r < 8; r++) begin
      check(ADDR_GEOM + r);
      check(ADDR_RADIUS + r);
    end
  endtask

  // Bring both resets down from time zero and read the lane count
  task automatic power_on();
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #5;
    core_rst_n = 1;
    cfg_rst_n = 1;
    raise_now = 1;
    start_model();
  endtask

  task automatic start_model();
    logic [31:0] id;
    int unsigned high;
    port_transfer(0, 16'h0000, 0, id, high);
    if (id[31:16] !== 16'h5344 || !(id[15:8] inside {3, 4, 5})) fail($sformatf("ID reads %08h", id));
    if (id[7:0] !== REVISION) fail($sformatf("ID revision: ID reads %08h, expected %02h in [7:0]", id, REVISION));
    if (model == null) begin
      lanes = id[15:8];
      $display("[%0.1f ns] ID %08h, %0d lanes", $realtime, id, lanes);
      if ($value$plusargs("model_lanes=%d", lanes))
        $display("[%0.1f ns] model built for %0d lanes from +model_lanes", $realtime, lanes);
      model = new(lanes);
    end
  endtask

  task automatic finish();
    drain();
    $display("[%0.1f ns] %0d LLR words and %0d register accesses checked, %0d slot or configuration",
             $realtime, compared_run, access_count, slot_count);
    $display("[%0.1f ns] LLRs %0d inside the clip, %0d at +31, %0d at -31", $realtime, llr_inside, llr_high, llr_low);
    $display("[%0.1f ns] %0d STATUS reads checked for llr_stalled, %0d of them predicted before the read", $realtime,
             flag_reads, flag_exact);
    $display("[%0.1f ns] %0d moves of the cfg_clk phase, %0.3f ns of lengthened high phases", $realtime,
             phase_moves, moved_ps / 1000.0);
    report_thirds($sformatf("register traffic of test %s", test_name), test_thirds);
    latency_report();
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("BENCH FAIL");
    end else $display("BENCH PASS");
    $finish;
  endtask

  // progress
  int unsigned next_progress = 2000;

  always @(negedge core_clk)
    if (compared_run >= next_progress) begin
      $display("[%0.1f ns] %0d LLR words checked, %0d of %0d LLRs inside the clip", $realtime, compared_run,
               llr_inside, llr_inside + llr_high + llr_low);
      next_progress += 2000;
    end

  // Pick steps and a shift. A shift of 12 to 14 keeps many LLRs of the larger shapes off the
  // clip, where the candidate behind each minimum shows.
  task automatic pick_mode();
    llr_shift = (random_percent() < 70) ? $urandom_range(14, 12) : $urandom_range(11, 6);
    point_step = $urandom_range(8, 2);
    ring_step = $urandom_range(9, 3);
  endtask

  task automatic arm_measure(input int length);
    measure_started = 0;
    measure_done = 0;
    measure_count = 0;
    measure_length = length;
    measure_armed = 1;
  endtask

  // Random register traffic until the stimulus is used up
  task automatic register_traffic(input int readback_percent, input int point_percent, input int config_percent);
    while (stimulus_q.size() > 0) begin
      int choice = random_percent();
      if (choice < readback_percent) random_readback();
      else if (choice < readback_percent + point_percent) random_point_write();
      else if (choice < readback_percent + point_percent + config_percent) random_config_write();
      else repeat ($urandom_range(30, 1)) @(negedge cfg_clk);
    end
  endtask

  // Change steps, shift or geometry in traffic, keeping the rings apart
  task automatic do_random_config_write();
    int r = $urandom_range(shape.rings - 1, 0);
    case ($urandom_range(4, 0))
      0: begin
        pick_mode();
        load_mode();
      end
      1: begin
        logic [31:0] word = shape.geom_word(r);
        word[25:16] = 10'(shape.phase[r] + $urandom_range(6, 0) - 3);
        write(ADDR_GEOM + r, word);
      end
      2: write(ADDR_GEOM + r, shape.geom_word(r));
      3: write(ADDR_RADIUS + r, shape.radius_word(r) + {16'($urandom_range(20, 0)), 16'($urandom_range(20, 0))});
      default: write(ADDR_WEIGHT + r, $urandom_range(255, 60));
    endcase
  endtask

  // Long helpers run in a second server process for the same reason
  typedef enum int {CALL_DRAIN, CALL_LOAD_SHAPE, CALL_CHECK_STATE, CALL_CHECK_CONFIG, CALL_CHECK_WEIGHTS,
                    CALL_READBACK, CALL_POINT_WRITE, CALL_CONFIG_WRITE, CALL_LOAD_POINTS} call_kind_t;
  call_kind_t call_kind = CALL_DRAIN;
  bit         call_valid = 0;
  int         call_first = 0;
  int         call_second = 0;

  initial forever begin
    wait (call_valid);
    case (call_kind)
      CALL_DRAIN:         do_drain();
      CALL_LOAD_SHAPE:    do_load_shape(call_first, call_second);
      CALL_CHECK_STATE:   do_check_all_state();
      CALL_CHECK_CONFIG:  do_check_config();
      CALL_CHECK_WEIGHTS: do_check_weights();
      CALL_READBACK:      do_random_readback();
      CALL_POINT_WRITE:   do_random_point_write();
      CALL_CONFIG_WRITE:  do_random_config_write();
      default:            do_load_points();
    endcase
    call_valid = 0;
  end

  task automatic call(input call_kind_t kind, input int first = 0, input int second = 0);
    call_kind = kind;
    call_first = first;
    call_second = second;
    call_valid = 1;
    wait (!call_valid);
  endtask

  task automatic drain();
    call(CALL_DRAIN);
  endtask

  task automatic load_shape(input int order, input int base);
    call(CALL_LOAD_SHAPE, order, base);
  endtask

  task automatic restore_geometry();
    load_mode();
    for (int r = 0; r < 8; r++) begin
      write(ADDR_GEOM + r, shape.geom_word(r));
      write(ADDR_RADIUS + r, shape.radius_word(r));
    end
  endtask

  task automatic check_all_state();
    call(CALL_CHECK_STATE);
  endtask

  task automatic check_config();
    call(CALL_CHECK_CONFIG);
  endtask

  task automatic check_weights();
    call(CALL_CHECK_WEIGHTS);
  endtask

  task automatic random_readback();
    call(CALL_READBACK);
  endtask

  task automatic random_point_write();
    call(CALL_POINT_WRITE);
  endtask

  task automatic random_config_write();
    call(CALL_CONFIG_WRITE);
  endtask

  task automatic load_points();
    call(CALL_LOAD_POINTS);
  endtask

  // 1: steady 128APSK at one symbol per cycle
  task automatic test_workload();
    logic [31:0] status;
    int figure;
    int reads = 0;
    track_modcod = 8'h21;
    load_shape(128, 77);
    source.sigma = 3.0;
    source.untracked_percent = 10;
    source.frame_min = 300;
    source.frame_max = 900;
    set_ctrl(1, 0, 0);
    arm_measure(10000);
    send(10700);

    // poll STATUS with llr_ready held high
    flag_case = "long run without a stall";
    while (!measure_done) begin
      read_status(status);
      if (status[4] !== 0) fail($sformatf("long run without a stall: STATUS %08h", status));
      reads++;
    end
    $display("[%0.1f ns] %0d STATUS reads in the run, none with llr_stalled", $realtime, reads);
    flag_case = "STATUS read";
    figure = measure_count / 10;
    $display("FIGURE llr_per_kcycle %0d", figure);
    if (figure < 1000) fail($sformatf("%0d transfers in 10000 cycles", measure_count));
  endtask

  // Shift that leaves the LLRs of most symbols of an order inside the clipping range
  function automatic int fitting_shift(int order);
    if (order == 16) return 15;
    if (order == 32) return 14;
    if (order >= 64 || order == -64) return 12;
    if (order == -2) return 18;
    return 16;
  endfunction

  // 2: every order with gaps, noise and tracking
  task automatic test_orders();
    int orders[9] = '{4, 8, 16, 32, 64, 77, 128, -2, -64};
    gap_percent = 30;
    stall_percent = 5;
    foreach (orders[o]) begin
      set_ctrl(0, 0, 0);
      pick_mode();
      llr_shift = fitting_shift(orders[o]) + $urandom_range(1, 0);
      track_modcod = $urandom_range(255, 0);
      load_shape(orders[o], $urandom_range(127, 0));
      source.sigma = 2.5 + $urandom_range(15, 0) / 10.0;
      source.untracked_percent = 20;
      source.outlier_percent = 3;
      set_ctrl(1, 0, 0);
      send(300);
      register_traffic(20, 0, 0);
      drain();
      check_all_state();
    end
    check_config();
  endtask

  // 3: LLR back-pressure
  task automatic test_backpressure();
    // Shift by 14, two more than fitting_shift, because 64APSK's outer rings lie far apart and
    // 12 still clips most LLRs. A bit that every candidate shares stays at the clip.
    llr_shift = 14;
    load_shape(64, 100);
    set_ctrl(1, 0, 0);
    $display("[%0.1f ns] random stalls with bursts", $realtime);
    stall_percent = 30;
    stall_burst_percent = 20;
    gap_percent = 10;
    send(1200);
    drain();
    $display("[%0.1f ns] single-cycle stalls", $realtime);
    stall_percent = 50;
    stall_burst_percent = 0;
    gap_percent = 0;
    send(1200);
    register_traffic(10, 0, 0);
    drain();
    $display("[%0.1f ns] long stalls against a full input", $realtime);
    stall_percent = 5;
    stall_burst_percent = 100;
    send(600);
    drain();
    stall_percent = 0;
    check_all_state();
    stall_sweep();
  endtask

  // Bucket of the core_clk phase at this instant, 0 to 2
  function automatic int clock_phase();
    return int'($floor(($realtime - core_posedge_time) * 3.0 / period_ns)) % 3;
  endfunction

  // Move a single-cycle stall over every core_clk edge of a STATUS read's handshake, at each
  // of the three phases of cfg_clk against core_clk, so that one step stalls at the edge
  // that serves the read. A second read must return every stall that the first one missed.
  task automatic stall_sweep();
    logic [31:0] first_read, second_read;
    int span;
    $display("[%0.1f ns] a single-cycle stall at each edge of a STATUS read", $realtime);
    flag_case = "clear and stall at one edge";
    stall_burst_percent = 0;
    gap_percent = 0;
    read_status(first_read);
    span = int'(status_last - status_first) + 1;
    for (int phase = 0; phase < 3; phase++) begin
      int last_before = -1;
      int first_after = -1;
      open_section($sformatf("stall sweep, phase %0d", phase));
      for (int offset = 0; offset < span; offset++) begin
        int unsigned start = received_total;
        int waited = 0;

        // start a stream that outlasts the stall, and let it settle to a word per cycle
        send(offset + 32);
        wait (received_total > start + 8);
        place_third = phase;
        @(negedge cfg_clk);
        while (clock_phase() != phase && waited < 6) begin
          @(negedge cfg_clk);
          waited++;
        end
        place_third = -1;
        if (clock_phase() != phase) fail($sformatf("clear and stall at one edge: phase %0d never reached", phase));

        // Stall offset edges into the request, then read again with no stall. While core_clk
        // is low, llr_ready for the next edge is already driven.
        stall_placed = 0;
        stall_edge = core_edges + (core_clk ? 1 : 2) + offset;
        raise_now = 1;
        read_status(first_read);
        wait (core_edges >= stall_edge);
        if (!stall_placed) fail($sformatf("clear and stall at one edge: no LLR word waiting at offset %0d", offset));
        read_status(second_read);
        if (first_read[4] + second_read[4] != 1)
          fail($sformatf("clear and stall at one edge: offset %0d, phase %0d, reads gave %0d then %0d",
                         offset, phase, first_read[4], second_read[4]));

        // the stall falls before the serving edge up to some offset, and at or after it beyond
        if (first_read[4]) begin
          if (first_after >= 0)
            fail($sformatf("clear and stall at one edge: a stall at offset %0d came before the serving edge, one at %0d did not",
                           offset, first_after));
          last_before = offset;
        end else if (first_after < 0) first_after = offset;
        drain();
      end
      if (last_before < 0 || first_after < 0)
        fail($sformatf("clear and stall at one edge: the stall never crossed the serving edge at phase %0d", phase));
      $display("[%0.1f ns] phase %0d: stall before the serving edge at offsets 0 to %0d, from it on at %0d to %0d",
               $realtime, phase, last_before, first_after, span - 1);
      close_section();
    end
    stall_edge = 0;
    flag_case = "STATUS read";
  endtask

  // Flip each address bit of a few named registers. Where that names nothing, a read must give 0
  // and a write must leave the named register as it was.
  task automatic unnamed_neighbours();
    int named[6] = '{16'h0000, ADDR_CTRL, ADDR_MODE, ADDR_GEOM + 2, ADDR_RADIUS + 5, ADDR_POINT + shape.index(1, 3)};
    logic [31:0] rdata;
    int tried = 0;
    foreach (named[n])
      for (int b = 0; b < 16; b++) begin
        int neighbour = named[n] ^ (1 << b);
        if (sdm_model::kind(0, neighbour) != ACCESS_NONE) continue;
        read(neighbour, rdata);
        write(neighbour, (named[n] == ADDR_CTRL) ? ctrl_word ^ 32'h7 : $urandom);
        check(named[n]);
        if (named[n] >= ADDR_POINT) check(ADDR_POINT_PUB + (named[n] & 127));
        tried++;
      end
    $display("[%0.1f ns] %0d unnamed neighbours checked", $realtime, tried);
  endtask

  // 4: slot accesses and configuration writes in traffic
  task automatic test_slots();
    int n, r, k, index, filler;
    logic [31:0] word;
    int unsigned slots_before;
    load_shape(32, 120);
    source.untracked_percent = 15;
    set_ctrl(1, 0, 0);

    $display("[%0.1f ns] readbacks, point writes and configuration writes in traffic", $realtime);
    gap_percent = 25;
    stall_percent = 10;
    send(1500);
    register_traffic(50, 25, 20);
    drain();
    restore_geometry();

    $display("[%0.1f ns] point writes in input gaps with commits pending", $realtime);
    repeat (6) begin
      send($urandom_range(30, 12));
      drain();
      foreach (model.commits[e]) begin
        int point = model.commits[e].point;
        check(ADDR_POINT_PUB + point);
        if (random_percent() < 60) write(ADDR_POINT + point, shape.point_word((point - shape.base0) & 127));
        check(ADDR_POINT + point);
        check(ADDR_POINT_HITS + point);
      end
    end
    send(40);
    drain();
    check_all_state();

    $display("[%0.1f ns] throughput with readbacks in traffic", $realtime);
    gap_percent = 0;
    stall_percent = 0;
    send(3000);
    repeat (60) @(negedge core_clk);
    arm_measure(2000);
    wait (measure_started);
    slots_before = slot_count;
    while (!measure_done) random_readback();
    if (measure_count + (slot_count - slots_before) + 1 < measure_length)
      fail($sformatf("%0d transfers in %0d cycles with %0d slot accesses", measure_count, measure_length,
                     slot_count - slots_before));
    $display("[%0.1f ns] %0d transfers in %0d cycles with %0d readbacks", $realtime, measure_count,
             measure_length, slot_count - slots_before);
    drain();

    $display("[%0.1f ns] symbol, point write, symbol on one point", $realtime);
    repeat (2) begin
      r = 1;
      k = $urandom_range(shape.count[1] - 1, 0);
      n = shape.number_of(r, k);
      index = shape.index(r, k);
      model.settle(model.issued);
      send_symbol(model.file_i[index], model.file_q[index], 1, track_modcod);
      drain();
      if (model.last_decided != index) begin
        $display("  point %0d: %s", index, last_note);
        fail("directed symbol did not decide its point");
      end
      word = shape.point_word(n);
      word[7:0] = word[7:0] + 8'd3;
      word[15:8] = word[15:8] - 8'd2;
      write(ADDR_POINT + index, word);
      check(ADDR_POINT_PUB + index);
      send_symbol($signed(word[7:0]), $signed(word[15:8]), 0, track_modcod);
      drain();
      if (model.last_decided != index) fail("directed symbol after the write did not decide its point");
      check(ADDR_POINT + index);
      check(ADDR_POINT_HITS + index);
      check(ADDR_POINT_PUB + index);
      source.ring_mask = 8'b100;
      send(14);
      source.ring_mask = 8'hff;
      drain();
      check(ADDR_POINT + index);
      check(ADDR_POINT_PUB + index);
    end

    $display("[%0.1f ns] unnamed addresses one bit away from named registers", $realtime);
    unnamed_neighbours();

    $display("[%0.1f ns] the same in traffic", $realtime);
    repeat (4) begin
      k = $urandom_range(shape.count[1] - 1, 0);
      n = shape.number_of(1, k);
      index = shape.index(1, k);
      send(20);
      send_symbol(shape.centroid_i[n], shape.centroid_q[n], 0, track_modcod);
      wait (stimulus_q.size() == 0);
      write(ADDR_POINT + index, shape.point_word(n) + 32'h0000_0101);
      send_symbol(shape.centroid_i[n] + 1, shape.centroid_q[n] + 1, 0, track_modcod);
      send(20);
      drain();
      check(ADDR_POINT + index);
      check(ADDR_POINT_HITS + index);
      check(ADDR_POINT_PUB + index);
    end

    $display("[%0.1f ns] point write inside an unbroken burst on its own point", $realtime);
    gap_percent = 0;
    stall_percent = 0;
    repeat (3) begin
      k = $urandom_range(shape.count[1] - 1, 0);
      n = shape.number_of(1, k);
      index = shape.index(1, k);
      repeat (160) send_symbol(shape.centroid_i[n], shape.centroid_q[n], 0, track_modcod);
      repeat ($urandom_range(40, 10)) @(negedge core_clk);
      write(ADDR_POINT + index, shape.point_word(n) + 32'h0000_0202);
      drain();
      check(ADDR_POINT + index);
      check(ADDR_POINT_HITS + index);
      check(ADDR_POINT_PUB + index);
    end
  endtask

  // 5: freeze and untracked MODCODs
  task automatic test_freeze();
    // Shift one more than fitting_shift, so that the second ring's far candidate, where a
    // wrong lane count shows, stays off the clip
    llr_shift = fitting_shift(16) + 1;
    load_shape(16, 5);
    source.untracked_percent = 35;
    source.frame_min = 20;
    source.frame_max = 80;
    set_ctrl(1, 0, 0);
    gap_percent = 10;
    send(2500);
    while (stimulus_q.size() > 0) begin
      repeat ($urandom_range(300, 60)) @(negedge core_clk);
      set_ctrl(1, 0, !ctrl_word[2]);
      random_readback();
      random_readback();
      if (random_percent() < 30) begin
        track_modcod = (random_percent() < 50) ? 8'h21 : 8'h47;
        load_mode();
      end
    end
    drain();
    set_ctrl(1, 0, 1);
    check_all_state();
    send(200);
    drain();
    check_all_state();
    set_ctrl(1, 0, 0);
    send(200);
    drain();
    check_all_state();
  endtask

  // Send symbols until the tracked count since the last restart reaches the target

  task automatic send_until_tracked(input int target);
    while (tracked_since < target) send(1);
  endtask

  task automatic expect_refresh_pending(input bit pending);
    logic [31:0] status;
    read_status(status);
    if (status[3] !== pending) fail($sformatf("STATUS %08h, refresh pending expected %0d", status, pending));
    if (model.refresh_waiting() !== pending) fail("model and bench disagree on the pending refresh");
  endtask

  task automatic do_check_weights();
    for (int r = 0; r < 8; r++) begin
      check(ADDR_WEIGHT + r);
      check(ADDR_HITS + r);
      check(ADDR_VAR + r);
    end
  endtask

  // 6: weight refresh boundary and a weight write while a refresh is pending
  task automatic test_refresh();
    logic [31:0] weight;
    ring_step = 3;
    llr_shift = 10;
    load_shape(32, 64);
    for (int r = shape.rings; r < 8; r++) write(ADDR_WEIGHT + r, 99);
    source.sigma = 5.0;
    source.ring_mask = 8'b011;
    source.untracked_percent = 25;
    source.frame_min = 20;
    source.frame_max = 60;
    set_ctrl(1, 0, 0);
    tracked_since = 0;

    $display("[%0.1f ns] first snapshot and the symbol 511 after it", $realtime);
    send_until_tracked(1024);
    send(510);
    drain();
    expect_refresh_pending(1);
    check_weights();
    send(2);
    drain();
    expect_refresh_pending(0);
    check_weights();

    $display("[%0.1f ns] weight write while a refresh is pending", $realtime);
    send_until_tracked(2048);
    send(100);
    drain();
    expect_refresh_pending(1);
    write(ADDR_WEIGHT + 1, 77);
    tracked_since = 0;
    check_weights();
    expect_refresh_pending(1);
    send(420);
    drain();
    expect_refresh_pending(0);
    check_weights();

    $display("[%0.1f ns] snapshot counted from the weight write", $realtime);
    send_until_tracked(1024);
    send(60);
    wait (stimulus_q.size() < 20);
    write(ADDR_WEIGHT + 0, 140);
    tracked_since = 0;
    send(560);
    drain();
    check_weights();
    send_until_tracked(1030);
    send(600);
    drain();
    check_weights();

    // 8PSK at radius 95, so that a snapshot symbol at the origin sets v to about 1,149,000
    $display("[%0.1f ns] snapshot variance above 2^20", $realtime);
    ring_step = 0;
    load_shape(8, 32);
    tracked_since = 0;
    send_until_tracked(1023);
    send_symbol(0, 0, 0, track_modcod);
    tracked_since++;
    send(560);
    drain();
    check_weights();
    read(ADDR_WEIGHT, weight);
    if (weight !== 32'd1) fail($sformatf("RING_WEIGHT(0) %0d after a snapshot variance above 2^20, expected 1", weight));
  endtask

  // STATUS of a drained, idle block
  task automatic expect_idle_status();
    logic [31:0] status;
    read_status(status);
    if (status[2:1] !== 2'b11)
      fail($sformatf("STATUS %08h with no symbol waiting, expected an empty input and no symbol in flight", status));
  endtask

  // Check STATUS.empty against symbols accepted while run is 0
  task automatic expect_waiting_status();
    logic [31:0] status;
    int unsigned accepted_before = accepted_total;
    read_status(status);
    if (accepted_before > 0 && status[1] !== 0)
      fail($sformatf("STATUS %08h shows an empty input with %0d symbols waiting", status, accepted_before));
  endtask

  // Read every register before the first write after a core reset
  task automatic check_reset_values();
    logic [31:0] status;
    int unsigned accepted_before = accepted_total;
    check_config();
    read_status(status);
    if (status[0] !== 0 || status[2] !== 1 || status[3] !== 0)
      fail($sformatf("STATUS %08h after core reset", status));
    if (accepted_before == 0 && accepted_total == 0 && status[1] !== 1)
      fail($sformatf("STATUS %08h shows a waiting symbol after core reset", status));
    check_weights();
    for (int n = 0; n < shape.size; n += 5) check(ADDR_POINT_PUB + ((shape.base0 + n) & 127));
  endtask

  // 7: core reset in traffic
  task automatic test_core_reset();
    logic [31:0] status;
    int index, number;
    int unsigned start;
    llr_shift = fitting_shift(16);
    load_shape(16, 9);
    set_ctrl(1, 0, 0);
    expect_idle_status();
    for (int round = 0; round < 3; round++) begin
      gap_percent = 10 * round;
      stall_percent = 20 * round;
      stall_burst_percent = 30;
      send(400);
      wait (received_total > 100 + 50 * round);
      set_ctrl(1, 1, 1);
      $display("[%0.1f ns] core reset after %0d words, with run, hold and freeze set", $realtime, received_total);
      assert_core_reset();
      repeat (RESET_CYCLES) @(posedge cfg_clk);
      no_output_expected = 1;
      release_core_reset();
      raise_now = 1;
      check_reset_values();
      write(ADDR_POINT + shape.index(0, 0), shape.point_word(0));
      load_shape(16, 9);
      expect_place(0);
      read_status(status);
      if (status[0] !== 0 || status[3] !== 0) fail($sformatf("STATUS %08h after core reset", status));
      expect_waiting_status();
      repeat (50) @(negedge core_clk);
      no_output_expected = 0;
      set_ctrl(1, 0, 0);
      expect_place(0);
      drain();
      expect_idle_status();
    end
    stall_percent = 0;
    gap_percent = 0;

    $display("[%0.1f ns] symbols waiting while run is 0", $realtime);
    set_ctrl(0, 0, 0);
    send(30);
    wait (stimulus_q.size() == 0 && !offer_active);
    repeat (10) @(negedge core_clk);
    expect_waiting_status();
    set_ctrl(1, 0, 0);
    drain();
    expect_idle_status();

    // Reset while one point is hit back to back, then count the update distance from the
    // first symbol after the reset.
    $display("[%0.1f ns] core reset in a run of symbols on one point", $realtime);
    number = shape.number_of(1, 4);
    repeat (60) send_symbol(shape.centroid_i[number] + 1, shape.centroid_q[number], 0, track_modcod);
    wait (received_total > 20);
    assert_core_reset();
    stimulus_q.delete();
    offer_active = 0;
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    release_core_reset();
    raise_now = 1;
    check_reset_values();
    load_shape(16, 9);
    set_ctrl(1, 0, 0);
    index = shape.index(1, 4);
    send_symbol(shape.centroid_i[number] + 3, shape.centroid_q[number] - 2, 1, track_modcod);
    drain();
    if (model.last_decided != index) fail("directed symbol did not decide its point");
    for (int place = 1; place <= 14; place++) begin
      check(ADDR_POINT_PUB + index);
      check(ADDR_POINT + index);
      send_symbol(shape.centroid_i[number] + 3, shape.centroid_q[number] - 2, 0, track_modcod);
      drain();
    end
    expect_idle_status();

    // Stop issue in a burst on one point and start it again. The update distance counts
    // issued symbols, so the stop must neither let a commit through early nor hold one back.
    $display("[%0.1f ns] run cleared and set again in a run of symbols on one point", $realtime);
    start = received_total;
    repeat (200) send_symbol(shape.centroid_i[number] - 1, shape.centroid_q[number] + 2, 0, track_modcod);
    wait (received_total > start + 16);
    set_ctrl(0, 0, 0);
    if (model.place >= start + 200) fail("run cleared only after the burst");
    $display("[%0.1f ns] run cleared after %0d symbols of the burst", $realtime, model.place - start);
    check(ADDR_POINT_PUB + index);
    check(ADDR_POINT_HITS + index);
    repeat (30) @(negedge core_clk);
    check(ADDR_POINT_PUB + index);
    set_ctrl(1, 0, 0);
    drain();
    check(ADDR_POINT_PUB + index);
    check(ADDR_POINT + index);

    // Reset in a burst on one point, then let a burst on it wait in the input FIFO and issue
    // back to back from the first symbol, so that the first updates come through forwarding.
    $display("[%0.1f ns] core reset in a run of symbols on one point, then a queued run on it", $realtime);
    repeat (40) send_symbol(shape.centroid_i[number] + 2, shape.centroid_q[number], 0, track_modcod);
    wait (received_total > start + 220);
    assert_core_reset();
    stimulus_q.delete();
    offer_active = 0;
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    release_core_reset();
    raise_now = 1;
    load_shape(16, 9);
    repeat (30) send_symbol(shape.centroid_i[number] - 2, shape.centroid_q[number] + 1, 0, track_modcod);
    wait (stimulus_q.size() == 0 && !offer_active);
    set_ctrl(1, 0, 0);
    drain();
    if (model.last_decided != index) fail("directed burst did not decide its point");
    check(ADDR_POINT + index);
    check(ADDR_POINT_HITS + index);
    check(ADDR_POINT_PUB + index);
    expect_idle_status();
    core_reset_in_stall();
  endtask

  // Core reset while words wait behind a stall, then a STATUS read raised at the release
  // with llr_ready still toggling
  task automatic core_reset_in_stall();
    logic [31:0] status;
    $display("[%0.1f ns] core reset during a stall", $realtime);
    flag_case = "core reset during a stall";
    ready_low = 1;
    send(40);
    wait (stimulus_q.size() == 0 && !offer_active);
    repeat (10) @(negedge core_clk);
    read_status(status);
    if (status[4] !== 1) fail($sformatf("core reset during a stall: STATUS %08h before the reset", status));
    assert_core_reset();
    stimulus_q.delete();
    offer_active = 0;
    ready_low = 0;
    stall_percent = 50;
    stall_burst_percent = 30;
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    no_output_expected = 1;
    release_core_reset();
    flag_case = "first read after a core reset";
    raise_now = 1;
    read_status(status);
    if (status[4] !== 0) fail($sformatf("first read after a core reset: STATUS %08h", status));
    stall_percent = 0;
    check_reset_values();
    load_shape(16, 9);
    no_output_expected = 0;
    set_ctrl(1, 0, 0);
    flag_case = "STATUS read";
    send(100);
    drain();
    expect_idle_status();
  endtask

  // Start a handshake and assert cfg_rst_n after delay cycles unless it ends first
  task automatic cfg_reset_in_access(input bit we, input int addr, input logic [31:0] wdata, input int delay,
                                     output bit completed, output logic [31:0] rdata);
    completed = 0;
    @(negedge cfg_clk);
    reg_req = 1;
    reg_we = we;
    reg_addr = 16'(addr);
    reg_wdata = wdata;
    for (int c = 0; c < delay && !completed; c++) begin
      @(negedge cfg_clk);
      if (reg_ack === 1'b1) begin
        completed = 1;
        rdata = reg_rdata;
      end
    end
    if (completed) begin
      @(negedge cfg_clk);
      reg_req = 0;
      access_count++;
      return;
    end
    #(2.0 + $urandom_range(60, 0) / 10.0);
    cfg_rst_n = 0;
    reg_req = 0;
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #3;
    cfg_rst_n = 1;
    raise_now = 1;
  endtask

  // Set the flag, then write STATUS, read other registers and reset the register port alone
  task automatic flag_after_cfg_reset();
    logic [31:0] status;
    $display("[%0.1f ns] LLR stall flag over a write to STATUS and a cfg reset", $realtime);
    read_status(status);
    ready_low = 1;
    send(20);
    wait (stimulus_q.size() == 0 && !offer_active);
    repeat (10) @(negedge core_clk);
    ready_low = 0;
    drain();
    flag_case = "write to STATUS";
    write(ADDR_STATUS, 32'hffff_ffff);
    check(16'h0000);
    check(ADDR_MODE);
    check(ADDR_PLACE);
    @(negedge cfg_clk);
    cfg_rst_n = 0;
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #3;
    cfg_rst_n = 1;
    raise_now = 1;
    flag_case = "cfg reset leaves the flag";
    read_status(status);
    if (status[4] !== 1) fail($sformatf("cfg reset leaves the flag: STATUS %08h after the stall", status));
    read_status(status);
    if (status[4] !== 0) fail($sformatf("cfg reset leaves the flag: STATUS %08h after a clearing read", status));
    flag_case = "STATUS read";
  endtask

  // 8: cfg_rst_n in each cycle of a handshake
  task automatic test_cfg_reset();
    int length, carried, dropped;
    bit completed, known;
    logic [31:0] rdata, old_word, new_word, probe;
    int unsigned high;
    int spare;
    llr_shift = fitting_shift(16) + 1;
    load_shape(16, 30);
    set_ctrl(1, 0, 0);
    flag_after_cfg_reset();
    check(ADDR_POINT_PUB + shape.index(1, 0));
    length = last_handshake;
    $display("[%0.1f ns] reads interrupted in traffic, handshake of %0d cycles", $realtime, length);
    gap_percent = 20;
    open_section("cfg_reset, reads interrupted in traffic");
    for (int delay = 0; delay <= length + 1; delay++) begin
      int unsigned low = received_total;
      bit slot = delay % 2 == 0;
      int addr = slot ? ADDR_POINT_PUB + shape.index(1, 0) : ADDR_MODE;
      send(60);
      repeat ($urandom_range(20, 5)) @(negedge core_clk);
      if (!access_open) open_low = low;
      access_open = 1;
      cfg_reset_in_access(0, addr, 0, delay, completed, rdata);
      if (completed && slot) settle_later(0, addr, rdata, low, accepted_total);
      else if (completed && rdata !== model.read(addr, known)) fail($sformatf("MODE read gave %08h", rdata));
      else if (slot) place_known = 0;
      if (completed || !slot) access_open = 0;
      check(ADDR_POINT_PUB + shape.index(1, 5));
      check(ADDR_MODE);
      drain();
    end
    close_section();

    $display("[%0.1f ns] point writes interrupted in idle", $realtime);
    gap_percent = 0;
    spare = (shape.base0 + shape.size + 20) & 127;
    old_word = {9'd0, 7'h2a, 8'hc3, 8'ha5};
    new_word = {9'd0, 7'h55, 8'h3c, 8'h5a};
    carried = 0;
    dropped = 0;
    open_section("cfg_reset, point writes interrupted in idle");
    for (int delay = 0; delay <= length + 1; delay++) begin
      write(ADDR_POINT + spare, old_word);
      cfg_reset_in_access(1, ADDR_POINT + spare, new_word, delay, completed, rdata);
      port_transfer(0, ADDR_POINT_PUB + spare, 0, probe, high);
      if (probe === new_word) begin
        model.write(ADDR_POINT + spare, new_word);
        carried++;
      end else if (probe === old_word) dropped++;
      else fail($sformatf("point write after cfg reset in cycle %0d landed as %08h", delay, probe));
      check(ADDR_POINT_PUB + spare);
      check(ADDR_POINT + spare);
      check(ADDR_POINT_HITS + spare);
    end
    close_section();
    $display("[%0.1f ns] %0d interrupted point writes carried out, %0d dropped", $realtime, carried, dropped);

    $display("[%0.1f ns] configuration writes interrupted in idle", $realtime);
    old_word = 32'ha5a5_5a5a;
    new_word = ~old_word;
    open_section("cfg_reset, configuration writes interrupted in idle");
    for (int delay = 0; delay <= length + 1; delay++) begin
      write(ADDR_RADIUS + 7, old_word);
      cfg_reset_in_access(1, ADDR_RADIUS + 7, new_word, delay, completed, rdata);
      port_transfer(0, ADDR_RADIUS + 7, 0, probe, high);
      if (probe === new_word) model.write(ADDR_RADIUS + 7, new_word);
      else if (probe !== old_word)
        fail($sformatf("configuration write after cfg reset in cycle %0d landed as %08h", delay, probe));
      check(ADDR_RADIUS + 7);
    end
    close_section();
    send(200);
    drain();
    check_all_state();
  endtask

  // 9: core_rst_n in each cycle of a pending access
  task automatic test_ack_reset();
    int length;
    logic [31:0] mode_value, point_value, rdata, want;
    bit known;
    mode_value = mode_word(4, 2, 9, 5, 6, 8'h21);
    point_value = {9'd0, 7'h33, 8'h44, 8'h55};
    write(ADDR_MODE, mode_value);
    length = last_handshake;
    $display("[%0.1f ns] handshake of %0d cycles", $realtime, length);
    open_section("ack_reset, core reset in each cycle of a pending access");
    for (int delay = 0; delay <= length + 2; delay++) begin
      int kind = delay % 3;
      int waited = 0;
      bit served_before;
      write(ADDR_POINT + 5, point_value);
      @(negedge cfg_clk);
      reg_req = 1;
      reg_we = (kind == 0);
      reg_addr = (kind == 0) ? ADDR_MODE : (kind == 1) ? ADDR_POINT_PUB + 5 : 16'h0000;
      reg_wdata = mode_value;
      ack_rise_time = 0;

      // end the handshake at the edge after its acknowledge, wherever the reset falls
      fork
        begin
          wait (ack_rise_time != 0);
          @(negedge cfg_clk);
          reg_req = 0;
        end
      join_none
      for (int c = 0; c < delay; c++) @(negedge cfg_clk);
      assert_core_reset();
      repeat (RESET_CYCLES) @(posedge cfg_clk);
      release_core_reset();
      while (ack_rise_time == 0) begin
        @(negedge cfg_clk);
        waited++;
        if (waited > 4000) begin
          fail("pending access not served after core reset");
          break;
        end
      end
      served_before = ack_rise_time < core_reset_fall;
      rdata = ack_rdata;
      wait (reg_req == 0);
      access_count++;
      case (kind)
        0: if (!served_before) model.write(ADDR_MODE, mode_value);
        1: begin
          want = served_before ? point_value : 0;
          if (!served_before) void'(model.read(ADDR_POINT_PUB + 5, known));
        end
        default: want = model.read(16'h0000, known);
      endcase
      if (kind != 0 && rdata !== want)
        fail($sformatf("access pending over a core reset returned %08h, expected %08h", rdata, want));
      $display("[%0.1f ns] reset %0d cycles into the access, served %0s", $realtime, delay, served_before ? "before" : "after");
      check(ADDR_MODE);
      check(ADDR_PLACE);
      check(ADDR_POINT_PUB + 5);
    end
    close_section();
  endtask

  task automatic both_resets_pulse();
    @(posedge core_clk);
    #0.5;
    cfg_rst_n = 0;
    reg_req = 0;
    assert_core_reset();
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(posedge core_clk);
    #0.5;
    core_rst_n = 1;
    cfg_rst_n = 1;
    raise_now = 1;
  endtask

  // 10: both resets together from a random start
  task automatic test_both_resets();
    logic [31:0] rdata;
    no_output_expected = 1;
    load_shape(16, 50);
    expect_place(0);
    no_output_expected = 0;
    set_ctrl(1, 0, 0);
    expect_place(0);
    for (int round = 0; round < 2; round++) begin
      gap_percent = 15;
      send(400);
      register_traffic(30, 10, 0);
      drain();
      send(300);
      wait (received_total > 120);
      $display("[%0.1f ns] both resets with a read outstanding", $realtime);
      fork
        begin
          @(negedge cfg_clk);
          reg_req = 1;
          reg_we = 0;
          reg_addr = ADDR_POINT_PUB + 3;
        end
      join
      repeat (round + 2) @(negedge cfg_clk);
      both_resets_pulse();
      no_output_expected = 1;
      check(16'h0000);
      check_config();
      load_shape(16, 50 + round);
      expect_place(0);
      no_output_expected = 0;
      set_ctrl(1, 0, 0);
      expect_place(0);
    end
    send(300);
    drain();
    check_all_state();
    scan_stalls();
    no_output_expected = 1;
    load_shape(16, 60);
    no_output_expected = 0;
    set_ctrl(1, 0, 0);
    send(200);
    drain();
    check_all_state();
  endtask

  // LLR stalls with scan_en high, which in the RTL opens every clock gate. The gated registers
  // then reload each cycle, so the LLR words and the configuration are not checked, and both
  // resets restore the block at the end. In a netlist with scan chains scan_en shifts them
  // instead: ones from scan_in that reach scan_out show this, and the phase then only resets.
  localparam int SCAN_CYCLES = 2000;

  task automatic scan_stalls();
    logic [31:0] status, rdata;
    int unsigned high;
    bit chains = 0;
    $display("[%0.1f ns] LLR stalls with scan_en high", $realtime);
    flag_case = "scan";
    read_status(status);

    // park words behind a stall
    ready_low = 1;
    send(40);
    wait (stimulus_q.size() == 0 && !offer_active);
    repeat (20) @(negedge core_clk);
    read_status(status);
    if (status[4] !== 1) fail($sformatf("scan: STATUS %08h after a stall", status));

    // open the clock gates with the stall going on
    @(negedge core_clk);
    stream_unchecked = 1;
    port_unchecked = 1;
    scan_en = 1;
    scan_in = '1;
    repeat (SCAN_CYCLES) begin
      @(negedge core_clk);
      if (scan_out !== 0) chains = 1;
    end
    if (chains) begin
      $display("[%0.1f ns] scan_out shifts, so the flag's checks with scan_en high are left to the RTL", $realtime);
      scan_en = 0;
      scan_in = 0;
      ready_low = 0;
      both_resets_pulse();
      stream_unchecked = 0;
      port_unchecked = 0;
      flag_case = "STATUS read";
      return;
    end
    port_unchecked = 0;

    // read while the stall goes on, so that the flag stays set
    read_status(status);
    if (status[4] !== 1) fail($sformatf("scan: STATUS %08h in a stall", status));

    // end the stall, then write STATUS with nothing read
    ready_low = 0;
    repeat (100) @(negedge core_clk);
    port_transfer(1, ADDR_STATUS, 32'hffff_ffff, rdata, high);
    repeat (20) @(negedge core_clk);
    scan_en = 0;
    scan_in = 0;
    repeat (4) @(negedge core_clk);
    read_status(status);
    if (status[4] !== 1) fail($sformatf("scan: STATUS %08h after the clock gates closed", status));
    read_status(status);
    if (status[4] !== 0) fail($sformatf("scan: STATUS %08h after a clearing read", status));
    $display("[%0.1f ns] flag kept through %0d cycles with scan_en high and a write to STATUS", $realtime, SCAN_CYCLES);

    // the open gates reloaded the configuration
    both_resets_pulse();
    stream_unchecked = 0;
    flag_case = "STATUS read";
  endtask

  // 11: hold at a frame boundary while the constellation is rewritten
  task automatic test_hold();
    logic [31:0] status;
    int unsigned hold_place, frame_place;
    int waited;
    load_shape(32, 10);
    source.frame_min = 40;
    source.frame_max = 120;
    set_ctrl(1, 0, 0);
    for (int round = 0; round < 2; round++) begin
      gap_percent = 5;
      send(900);
      wait (received_total > 200);
      set_ctrl(1, 1, 0);
      hold_place = model.place;
      frame_place = 0;
      while (frame_place == 0) begin
        @(negedge core_clk);
        foreach (frame_starts[f])
          if (frame_place == 0 && frame_starts[f] >= hold_place) frame_place = frame_starts[f];
      end
      $display("[%0.1f ns] hold written at %0d, next frame at %0d", $realtime, hold_place, frame_place);
      waited = 0;
      do begin
        read_status(status);
        waited++;
      end while (status[0] !== 1 && waited < 50);
      if (status[0] !== 1) fail("STATUS.held never rose");
      repeat (50) @(negedge core_clk);
      if (received_total != frame_place)
        fail($sformatf("%0d words out while held, expected %0d", received_total, frame_place));
      if (status[1] !== 0) fail("STATUS shows an empty input while held");
      read_status(status);
      if (status[2] !== 1) fail("STATUS shows a symbol in flight while held");
      pick_mode();
      if (round == 1) llr_shift = 13;
      load_shape((round == 0) ? 16 : 64, 40 + round);
      if (model.place != frame_place) fail("constellation rewrite not placed at the frame start");
      read_status(status);
      if (status[0] !== 1) fail("STATUS.held fell during the rewrite");
      set_ctrl(1, 0, 0);
      if (model.place != frame_place) fail("hold release not placed at the frame start");
      drain();
      read_status(status);
      if (status[0] !== 0) fail("STATUS.held still high after the release");
    end
    $display("[%0.1f ns] hold in an idle stream in front of a frame start", $realtime);
    set_ctrl(1, 1, 0);
    source.frame_left = 0;
    send(100);
    repeat (100) @(negedge core_clk);
    if (received_total != model.place) fail("symbols issued past the frame start under hold");
    expect_waiting_status();
    set_ctrl(1, 0, 0);
    drain();
    expect_idle_status();
  endtask

  // SRAM test port, with a copy of every memory and the read data due at each edge
  logic [31:0] bist_image[5][256];
  logic [31:0] bist_pipe[4];
  bit          bist_pipe_valid[4];
  logic [31:0] bist_expect = 0;
  bit          bist_expect_known = 0;
  int unsigned bist_reads = 0;
  bit          bist_watch = 0;

  // bist_dout keeps the last read through functional traffic
  always @(negedge core_clk)
    if (bist_watch && core_rst_n && bist_dout !== bist_expect) begin
      fail($sformatf("bist_dout changed to %08h with no test read, expected %08h", bist_dout, bist_expect));
      bist_watch = 0;
    end

  // Drive the BIST pins for one cycle and check bist_dout against the read due now. A read driven
  // at one falling edge is taken at the next rising edge and shows after the third edge after that.
  task automatic bist_cycle(input int sel, input bit port, input bit men, input bit wen, input bit ren,
                            input int addr, input logic [31:0] din);
    @(negedge core_clk);
    if (bist_pipe_valid[3]) begin
      bist_expect = bist_pipe[3];
      bist_expect_known = 1;
    end
    for (int s = 3; s > 0; s--) begin
      bist_pipe[s] = bist_pipe[s - 1];
      bist_pipe_valid[s] = bist_pipe_valid[s - 1];
    end
    bist_pipe_valid[0] = 0;
    if (bist_expect_known && bist_dout !== bist_expect)
      fail($sformatf("bist_dout %08h, expected %08h from the last read", bist_dout, bist_expect));

    bist_sel = 3'(sel);
    bist_port = port;
    bist_men = men;
    bist_wen = wen;
    bist_ren = ren;
    bist_addr = 8'(addr);
    bist_din = din;
    if (men && ren) begin
      bist_pipe_valid[0] = 1;
      bist_pipe[0] = (sel > 4) ? 32'd0 : bist_image[sel][addr & 255];
      bist_reads++;
    end
    if (men && wen && sel <= 4) bist_image[sel][addr & 255] = (sel == 1) ? {16'd0, din[15:0]} : din;
  endtask

  // Change every BIST pin but the strobes, which must not disturb bist_dout
  task automatic bist_idle(input int cycles);
    repeat (cycles) bist_cycle($urandom_range(7, 0), 1'($urandom), 0, 0, 0, $urandom_range(255, 0), $urandom);
  endtask

  task automatic bist_write(input int sel, input bit port, input int addr, input logic [31:0] din);
    bist_cycle(sel, port, 1, 1, 0, addr, din);
    if (random_percent() < 30) bist_idle($urandom_range(3, 1));
  endtask

  // Read back to back or with idle cycles of any length around the read latency
  task automatic bist_read(input int sel, input bit port, input int addr);
    bist_cycle(sel, port, 1, 0, 1, addr, $urandom);
    if (random_percent() < 50) bist_idle($urandom_range(6, 1));
  endtask

  task automatic bist_check();
    int addresses[12];
    int choices[$];
    logic [31:0] status;
    set_ctrl(0, 0, 0);
    drain();
    repeat (20) @(negedge core_clk);
    read_status(status);
    if (status[2:1] !== 2'b11)
      fail($sformatf("STATUS %08h before the SRAM test, expected an empty input and no symbol", status));
    $display("[%0.1f ns] SRAM test port", $realtime);
    bist_watch = 0;
    bist_en = 1;
    bist_expect_known = 0;
    foreach (bist_pipe_valid[s]) bist_pipe_valid[s] = 0;
    repeat (4) @(negedge core_clk);

    // pick distinct addresses
    for (int a = 0; a < 256; a++) choices.push_back(a);
    choices.shuffle();
    foreach (addresses[n]) addresses[n] = choices[n];

    // fill all five memories through either port
    for (int sel = 0; sel < 5; sel++)
      foreach (addresses[n]) bist_write(sel, 1'($urandom), addresses[n], $urandom);

    // write one memory through one port, then read every memory through both
    for (int round = 0; round < 10; round++) begin
      int sel = round / 2;
      bit port = round % 2;
      $display("[%0.1f ns] SRAM %0d written through port %s", $realtime, sel, port ? "B" : "A");
      foreach (addresses[n]) bist_write(sel, port, addresses[n], $urandom);
      for (int other = 0; other < 8; other++)
        foreach (addresses[n]) bist_read(other, (n % 2 == 0) ? port : !port, addresses[n]);
    end

    // End on the input FIFO's read port. Every symbol after the test reads that port again,
    // and bist_dout must keep this word through all of it.
    bist_read(2, 0, addresses[0]);
    bist_idle(6);
    $display("[%0.1f ns] %0d SRAM test reads checked", $realtime, bist_reads);

    @(negedge core_clk);
    bist_en = 0;
    bist_men = 0;
    repeat (8) @(negedge core_clk);
    bist_watch = bist_expect_known;
    for (int k = 0; k < 128; k++) model.point_known[k] = 0;
    load_points();
    set_ctrl(1, 0, 0);
  endtask

  // Eight rings with counts of 1, 2, 3 and 64
  task automatic load_eight_rings();
    int counts[8] = '{1, 2, 3, 2, 12, 20, 64, 4};
    real radii[8] = '{4.0, 16.0, 28.0, 42.0, 56.0, 72.0, 98.0, 124.0};
    shape = new(16, $urandom_range(127, 0));
    shape.name = "eight rings";
    shape.rings = 8;
    shape.size = 0;
    shape.bits = 7;
    for (int r = 0; r < 8; r++) begin
      shape.count[r] = counts[r];
      shape.radius[r] = radii[r];
      shape.phase[r] = $urandom_range(1023, 0);
      shape.weight[r] = (r == 4) ? 0 : $urandom_range(255, 1);
      shape.size += counts[r];
    end
    shape.place_points();
    source = new(shape);
    source.track_modcod = track_modcod;
    source.outlier_percent = 10;
    source.untracked_percent = 20;
    load_mode();
    for (int r = 0; r < 8; r++) begin
      write(ADDR_GEOM + r, shape.geom_word(r));
      write(ADDR_RADIUS + r, shape.radius_word(r));
      write(ADDR_WEIGHT + r, shape.weight[r]);
    end
    load_points();
  endtask

  // Unnamed addresses and writes to read-only registers
  task automatic odd_access();
    int unnamed[10] = '{16'h0005, 16'h000f, 16'h0038, 16'h00ff, 16'h0180, 16'h01ff, 16'h0280, 16'h0380, 16'h0400, 16'hffff};
    int read_only[7] = '{16'h0000, 16'h0002, 16'h0004, 16'h002b, 16'h0031, 16'h0205, 16'h0307};
    logic [31:0] rdata;
    if (random_percent() < 50) access($urandom_range(1, 0), unnamed[$urandom_range(9, 0)], $urandom, rdata);
    else write(read_only[$urandom_range(6, 0)], $urandom);
  endtask

  // 12: everything at random, eight rings, odd fields and the SRAM test port
  task automatic test_mixed();
    load_eight_rings();
    set_ctrl(1, 0, 0);
    gap_percent = 20;
    stall_percent = 20;
    stall_burst_percent = 10;
    for (int round = 0; round < 4; round++) begin
      $display("[%0.1f ns] mixed round %0d", $realtime, round);
      llr_shift = (round == 1) ? 0 : (round == 2) ? 31 : $urandom_range(14, 12);
      write(ADDR_MODE, mode_word((round == 3) ? 0 : $urandom_range(7, 1), 8, llr_shift, $urandom_range(15, 0),
                                 $urandom_range(15, 0), track_modcod));
      send(350);
      while (stimulus_q.size() > 0) begin
        int choice = random_percent();
        if (choice < 30) random_readback();
        else if (choice < 45) random_point_write();
        else if (choice < 55) random_config_write();
        else if (choice < 70) odd_access();
        else if (choice < 80) set_ctrl(1, 0, random_percent() < 30);
        else if (choice < 85) check_config();
        else repeat ($urandom_range(40, 1)) @(negedge cfg_clk);
      end
      drain();
      check_all_state();
    end

    // The count of thresholds passed defines the nearest ring, whatever their order
    $display("[%0.1f ns] thresholds out of order", $realtime);
    llr_shift = 13;
    load_mode();
    for (int r = 0; r < 8; r++)
      write(ADDR_RADIUS + r, {16'($urandom_range(16000, 0)), 16'($urandom_range(16000, 0))});
    source.outlier_percent = 40;
    send(300);
    drain();
    source.outlier_percent = 10;
    restore_geometry();
    check_all_state();

    bist_check();
    send(300);
    drain();
    check_all_state();
    stall_percent = 0;

    // Symbols that the input FIFO stores after the SRAM test: queued while run is 0, they fill
    // its prefetch buffer and go into its SRAM, so that each is read through the port that
    // the test read last, and bist_dout must keep the test's word through all of them
    $display("[%0.1f ns] symbols stored in the input FIFO after the SRAM test", $realtime);
    set_ctrl(0, 0, 0);
    send(40);
    wait (stimulus_q.size() == 0 && !offer_active);
    repeat (10) @(negedge core_clk);
    set_ctrl(1, 0, 0);
    drain();
  endtask

  // Latency of every LLR word (doc/interface.rst, Latency)
  // The check runs the interface's latency rule over the port events and predicts the core_clk
  // edge at which every LLR word appears: from the edges that accept the symbols, llr_ready
  // at every edge, the edges of both clocks and the register accesses that the port carries.
  // The rule is a recurrence over the issue edges and the words in both stream FIFOs, given
  // in the interface document. Two instances run it: instance 0 takes every request of the
  // register port into the core at the first core_clk edge that can take it, and instance 1
  // one edge later, with the end of each service seen one cfg_clk edge later, as the
  // synchronizers may. A word must appear between the two predictions, which give one edge
  // wherever no register access is near.
  localparam int LAT_PIPE = 12;
  localparam int LAT_CAPACITY = 261;
  localparam int LAT_SLOT_SERVICE = 15;
  localparam int LAT_DRAIN = 15;

  // one slot access or configuration write in the core, for one instance
  typedef struct {
    access_kind_t kind;
    bit           is_ctrl;
    bit           run;
    bit           hold;
    longint       capture;
    bit           cancelled;
    bit           dropped;
  } lat_core_access_t;

  // stream of the present core reset epoch
  longint      lat_accept[$];
  bit          lat_frame[$];
  longint      lat_appear[$];
  bit          lat_ready_q[$];
  int unsigned lat_accepts_done = 0;
  longint      lat_predict[2][$];
  longint      lat_done = 0;
  int unsigned lat_checked = 0;
  bit          lat_epoch = 0;
  bit          lat_epoch_unchecked = 0;
  bit          lat_wait = 0;

  // state of each instance
  bit          lat_run[2] = '{0, 0};
  bit          lat_hold[2] = '{0, 0};
  longint      lat_last_issue[2];
  lat_core_access_t lat_acc_q[2][$];
  bit          lat_serving[2] = '{0, 0};
  lat_core_access_t lat_serving_acc[2];
  int unsigned lat_reserved[2] = '{0, 0};
  bit          lat_room[2] = '{1, 1};
  int unsigned lat_pf_in[2][$];
  int unsigned lat_in_stored[2][$];
  bit          lat_in_valid[2] = '{0, 0};
  int unsigned lat_in_idx[2];
  bit          lat_in_rs[2] = '{0, 0};
  bit          lat_in_rd[2] = '{0, 0};
  int unsigned lat_in_rs_idx[2];
  int unsigned lat_in_rd_idx[2];
  int unsigned lat_arrive[2][$];
  longint      lat_arrive_edge[2][$];
  int unsigned lat_pf_out[2][$];
  int unsigned lat_out_stored[2][$];
  bit          lat_out_rs[2] = '{0, 0};
  bit          lat_out_rd[2] = '{0, 0};
  int unsigned lat_out_rs_idx[2];
  int unsigned lat_out_rd_idx[2];
  bit          lat_skid_valid[2] = '{0, 0};
  bit          lat_llr_valid[2] = '{0, 0};

  // totals over the run
  int unsigned lat_words = 0;
  int unsigned lat_exact = 0;
  int unsigned lat_ranged = 0;
  int unsigned lat_widest = 0;
  int unsigned lat_skipped = 0;
  int unsigned lat_lost = 0;
  longint      lat_sum = 0;
  longint      lat_first_latency = -1;

  bit lat_debug = 0;
  initial lat_debug = $test$plusargs("lat_debug");

  // first core_clk edge at or after this instant, and the last one before it
  function automatic longint lat_edge_at_or_after();
    return (core_posedge_time == $realtime) ? longint'(core_edges) : longint'(core_edges) + 1;
  endfunction

  function automatic longint lat_edge_before();
    return (core_posedge_time == $realtime) ? longint'(core_edges) - 1 : longint'(core_edges);
  endfunction

  // Register port, as its pins and both clocks show it. The block takes reg_req at each rising
  // edge of cfg_clk and raises its request to the core at the second edge after the first one
  // that sees reg_req, and not before the fourth edge after the one that raised reg_ack, nor
  // before the second edge after the end of the last service has crossed back: the core ends
  // a service at the second core_clk edge after the request falls (the edge after the one that
  // raised reg_ack), or at the end of a slot or configuration write that a cfg reset cut off,
  // and cfg_clk takes that at its second rising edge after it. The core captures the request
  // at the second core_clk edge after the one at or after the rising edge that raises it.
  int          lat_posedges = 0;
  bit          lat_open = 0;
  bit          lat_raised[2] = '{0, 0};
  int          lat_first_posedge = 0;
  int          lat_ack_posedge = -100;
  bit          lat_fall_pending = 0;
  longint      lat_busy_fall = -1;
  int          lat_busy_seen = 0;
  int          lat_busy_cleared = -100;
  bit          lat_busy_known = 1;
  access_kind_t lat_kind;
  bit          lat_is_ctrl, lat_ctrl_run, lat_ctrl_hold;
  longint      lat_capture[2];
  bit          lat_ack_before = 0;
  longint      lat_release_edge = -100;

  function automatic void lat_push_access(int x, longint capture);
    lat_core_access_t acc;
    acc.kind = lat_kind;
    acc.is_ctrl = lat_is_ctrl;
    acc.run = lat_ctrl_run;
    acc.hold = lat_ctrl_hold;
    acc.capture = capture;
    acc.cancelled = 0;
    acc.dropped = 0;
    if (acc.capture + 1 <= lat_done) fail($sformatf("latency: request captured at edge %0d, behind the check at edge %0d", acc.capture, lat_done));
    if (lat_debug) $display("LATDBG instance %0d access kind %0d ctrl %0d run %0d hold %0d captured at %0d", x, acc.kind, acc.is_ctrl, acc.run, acc.hold, capture);
    if (lat_epoch && (lat_kind == ACCESS_SLOT || lat_kind == ACCESS_CONFIG)) lat_acc_q[x].push_back(acc);
  endfunction

  always @(posedge cfg_clk) begin
    lat_posedges++;
    // the end of the last service crosses back at the second rising edge after it
    if (lat_fall_pending) begin
      lat_busy_fall = lat_edge_at_or_after() + 2;
      lat_fall_pending = 0;
      lat_busy_known = 1;
      lat_busy_seen = 0;
    end else if (lat_busy_known && lat_busy_fall >= 0 && lat_busy_seen < 2 && lat_edge_before() >= lat_busy_fall) begin
      lat_busy_seen++;
      if (lat_busy_seen == 2) lat_busy_cleared = lat_posedges;
    end
    if (cfg_rst_n === 1'b1) begin
      if (!lat_open && reg_req === 1'b1 && lat_posedges >= lat_ack_posedge + 2) begin
        lat_open = 1;
        lat_first_posedge = lat_posedges;
        lat_raised = '{0, 0};
      end
      for (int x = 0; x < 2; x++)
        if (lat_open && !lat_raised[x] && lat_busy_known && lat_posedges >= lat_first_posedge + 2
            && lat_posedges >= lat_ack_posedge + 4 && lat_posedges >= lat_busy_cleared + 2 + x) begin
          if (x == 0) begin
            lat_kind = sdm_model::kind(reg_we === 1'b1, int'(reg_addr));
            lat_is_ctrl = (reg_we === 1'b1) && (reg_addr == 16'(ADDR_CTRL));
            lat_ctrl_run = reg_wdata[0];
            lat_ctrl_hold = reg_wdata[1];
          end
          lat_capture[x] = lat_edge_at_or_after() + 2 + x;
          if (lat_capture[x] < lat_release_edge + 3 + x) lat_capture[x] = lat_release_edge + 3 + x;
          lat_raised[x] = 1;
          lat_push_access(x, lat_capture[x]);
        end
    end
  end

  // reg_ack ends the access, and the request falls at the next rising edge
  always @(negedge cfg_clk) begin
    if (reg_ack === 1'b1 && !lat_ack_before && cfg_rst_n === 1'b1 && lat_open) begin
      lat_ack_posedge = lat_posedges;
      lat_open = 0;
      lat_fall_pending = 1;
      lat_busy_known = 0;
    end
    lat_ack_before = (reg_ack === 1'b1);
  end

  // A register port reset ends the access without reg_ack. The core took it if it captured
  // it by the second edge after the request fell; a slot access then ends its service 15
  // edges after the capture, and a configuration write when it lands.
  always @(negedge cfg_rst_n) begin
    longint fall = lat_edge_at_or_after();
    if (lat_open && lat_raised[0]) begin
      for (int x = 0; x < 2; x++)
        if (lat_raised[x] && lat_capture[x] > fall + 1 + x)
          foreach (lat_acc_q[x][k]) if (lat_acc_q[x][k].capture == lat_capture[x]) lat_acc_q[x][k].cancelled = 1;
      for (int x = 0; x < 2; x++)
        foreach (lat_acc_q[x][k]) if (lat_acc_q[x][k].capture == lat_capture[x]) lat_acc_q[x][k].dropped = 1;
      if (lat_serving[0] && lat_serving_acc[0].capture == lat_capture[0]) lat_serving_acc[0].dropped = 1;
      if (lat_capture[0] > fall + 1) begin
        lat_busy_known = 1;
        lat_busy_fall = -1;
      end else if (lat_kind == ACCESS_CONFIG) begin
        lat_busy_known = 0;
      end else begin
        lat_busy_known = 1;
        lat_busy_fall = lat_capture[0] + ((lat_kind == ACCESS_SLOT) ? LAT_SLOT_SERVICE : 1);
        lat_busy_seen = 0;
      end
    end
    lat_open = 0;
    lat_fall_pending = 0;
    lat_ack_posedge = -100;
  end


  // One edge of both instances. Each runs the issue rule and both stream FIFOs as the
  // interface describes them, and predicts the edge at which every word appears.
  function automatic void lat_step(longint e);
    bit accept = lat_accepts_done < lat_accept.size() && lat_accept[lat_accepts_done] == e;
    bit ready = lat_ready_q.size() > 0 ? lat_ready_q.pop_front() : 1'b0;
    for (int x = 0; x < 2; x++) begin
      bit issue, blocked, land, pass_in, write_in, read_in, pop, pass_out, write_out, read_out, arrive, take;
      bit out_load, skid_load;
      int unsigned v_in = lat_pf_in[x].size();
      int unsigned kept_in, kept_out, arrive_idx;

      // register accesses: a slot access takes the edge after its capture, and a
      // configuration write every edge from then until it lands, once no symbol has issued
      // for LAT_DRAIN - 1 edges; its CTRL fields hold from the edge after
      blocked = 0;
      land = 0;
      while (lat_acc_q[x].size() > 0 && lat_acc_q[x][0].capture + 1 <= e) begin
        lat_core_access_t acc = lat_acc_q[x].pop_front();
        if (acc.cancelled) continue;
        if (acc.capture + 1 < e) fail($sformatf("latency: access captured at edge %0d reached the check at edge %0d", acc.capture, e));
        if (acc.kind == ACCESS_SLOT) blocked = 1;
        else begin
          lat_serving[x] = 1;
          lat_serving_acc[x] = acc;
        end
      end
      if (lat_serving[x]) begin
        blocked = 1;
        if (e >= lat_last_issue[x] + LAT_DRAIN) land = 1;
      end

      // issue the head of the prefetch buffer
      issue = v_in > 0 && lat_run[x] && !(lat_hold[x] && lat_frame[lat_pf_in[x][0]]) && lat_room[x] && !blocked;
      if (issue) begin
        lat_arrive[x].push_back(lat_pf_in[x].pop_front());
        lat_arrive_edge[x].push_back(e + LAT_PIPE);
        lat_last_issue[x] = e;
      end
      if (land) begin
        lat_serving[x] = 0;
        if (lat_serving_acc[x].is_ctrl) begin
          lat_run[x] = lat_serving_acc[x].run;
          lat_hold[x] = lat_serving_acc[x].hold;
        end
        if (x == 0 && lat_serving_acc[x].dropped && !lat_busy_known) begin
          lat_busy_known = 1;
          lat_busy_fall = e;
          lat_busy_seen = 0;
        end
      end
      kept_in = lat_pf_in[x].size();

      // input FIFO: pass the word in the pin register while the SRAM holds none, no read is
      // under way and the prefetch buffer has room after this edge, else store it; read
      // ahead while the buffer, counting the reads under way, has room
      pass_in = lat_in_valid[x] && lat_in_stored[x].size() == 0 && !lat_in_rs[x] && !lat_in_rd[x] && kept_in < 4;
      write_in = lat_in_valid[x] && !pass_in;
      read_in = lat_in_stored[x].size() > 0 && !(v_in > 3) && !(v_in > 2 && (lat_in_rs[x] || lat_in_rd[x]))
                && !(v_in > 1 && lat_in_rs[x] && lat_in_rd[x]);
      if (lat_in_rd[x]) lat_pf_in[x].push_back(lat_in_rd_idx[x]);
      else if (pass_in) lat_pf_in[x].push_back(lat_in_idx[x]);
      lat_in_rd[x] = lat_in_rs[x];
      lat_in_rd_idx[x] = lat_in_rs_idx[x];
      lat_in_rs[x] = read_in;
      if (read_in) lat_in_rs_idx[x] = lat_in_stored[x].pop_front();
      if (write_in) lat_in_stored[x].push_back(lat_in_idx[x]);
      lat_in_valid[x] = accept;
      if (accept) lat_in_idx[x] = lat_accepts_done;

      // LLR FIFO, its output register and skid entry
      arrive = lat_arrive_edge[x].size() > 0 && lat_arrive_edge[x][0] == e;
      if (arrive) begin
        arrive_idx = lat_arrive[x].pop_front();
        void'(lat_arrive_edge[x].pop_front());
      end
      pop = lat_pf_out[x].size() > 0 && !lat_skid_valid[x];
      kept_out = lat_pf_out[x].size() - int'(pop);
      read_out = lat_out_stored[x].size() > 0 && !(kept_out > 2) && !(kept_out > 1 && (lat_out_rs[x] || lat_out_rd[x]))
                 && !(kept_out > 0 && lat_out_rs[x] && lat_out_rd[x]);
      pass_out = arrive && lat_out_stored[x].size() == 0 && !lat_out_rs[x] && !lat_out_rd[x] && kept_out < 3;
      write_out = arrive && !pass_out;
      take = lat_llr_valid[x] && ready;
      out_load = (lat_skid_valid[x] || pop) && (!lat_llr_valid[x] || ready);
      skid_load = pop && lat_llr_valid[x] && !ready;
      if (out_load) lat_predict[x].push_back(e);
      lat_llr_valid[x] = lat_skid_valid[x] || pop || (lat_llr_valid[x] && !ready);
      lat_skid_valid[x] = lat_skid_valid[x] ? !ready : skid_load;
      if (pop) void'(lat_pf_out[x].pop_front());
      if (lat_out_rd[x]) lat_pf_out[x].push_back(lat_out_rd_idx[x]);
      else if (pass_out) lat_pf_out[x].push_back(arrive_idx);
      lat_out_rd[x] = lat_out_rs[x];
      lat_out_rd_idx[x] = lat_out_rs_idx[x];
      lat_out_rs[x] = read_out;
      if (read_out) lat_out_rs_idx[x] = lat_out_stored[x].pop_front();
      if (write_out) lat_out_stored[x].push_back(arrive_idx);

      // the LLR FIFO counts every issued symbol until its word leaves
      case ({issue, take})
        2'b10:   lat_room[x] = lat_reserved[x] < LAT_CAPACITY - 1;
        2'b01:   lat_room[x] = 1;
        default: lat_room[x] = lat_reserved[x] < LAT_CAPACITY;
      endcase
      lat_reserved[x] = lat_reserved[x] + int'(issue) - int'(take);
    end
    if (accept) lat_accepts_done++;
    lat_done = e;
  endfunction

  function automatic void lat_check();
    while (lat_checked < lat_appear.size() && lat_checked < lat_predict[0].size() && lat_checked < lat_predict[1].size()) begin
      int unsigned n = lat_checked;
      longint seen = lat_appear[n];
      longint low = lat_predict[0][n], high = lat_predict[1][n];
      if (low > high) begin
        longint swap = low;
        low = high;
        high = swap;
      end
      if (lat_debug) $display("LATDBG word %0d accept %0d appear %0d predicted %0d..%0d", n, lat_accept[n], seen,
                              lat_predict[0][n], lat_predict[1][n]);
      if (!lat_epoch_unchecked) begin
        lat_words++;
        lat_sum += seen - lat_accept[n];
        if (lat_first_latency < 0) lat_first_latency = seen - lat_accept[n];
        if (low == high) lat_exact++;
        else begin
          lat_ranged++;
          if (high - low > lat_widest) lat_widest = high - low;
        end
        if (seen < low || seen > high) begin
          if (low == high)
            fail($sformatf("latency: LLR word %0d since the last core reset appeared %0d cycles after its symbol was accepted, the interface's rule gives %0d",
                           n, seen - lat_accept[n], low - lat_accept[n]));
          else
            fail($sformatf("latency: LLR word %0d since the last core reset appeared %0d cycles after its symbol was accepted, the interface's rule gives %0d to %0d",
                           n, seen - lat_accept[n], low - lat_accept[n], high - lat_accept[n]));
        end
      end else lat_skipped++;
      lat_checked++;
    end
  endfunction

  function automatic void lat_clear();
    lat_accept.delete();
    lat_frame.delete();
    lat_appear.delete();
    lat_ready_q.delete();
    lat_accepts_done = 0;
    for (int x = 0; x < 2; x++) begin
      lat_predict[x].delete();
      lat_run[x] = 0;
      lat_hold[x] = 0;
      lat_last_issue[x] = -100;
      lat_serving[x] = 0;
      lat_reserved[x] = 0;
      lat_room[x] = 1;
      lat_pf_in[x].delete();
      lat_in_stored[x].delete();
      lat_in_valid[x] = 0;
      lat_in_rs[x] = 0;
      lat_in_rd[x] = 0;
      lat_arrive[x].delete();
      lat_arrive_edge[x].delete();
      lat_pf_out[x].delete();
      lat_out_stored[x].delete();
      lat_out_rs[x] = 0;
      lat_out_rd[x] = 0;
      lat_skid_valid[x] = 0;
      lat_llr_valid[x] = 0;
    end
    lat_checked = 0;
    lat_epoch_unchecked = 0;
    lat_wait = 0;
  endfunction

  // A core reset ends the epoch: the words still in the block are lost, the core drops the
  // service it was giving, and the port keeps its request, which the core captures again
  // after the reset
  function automatic void lat_close(longint reset_edge);
    if (!lat_epoch) return;
    while (lat_done < reset_edge) lat_step(lat_done + 1);
    lat_check();
    if (!lat_epoch_unchecked) lat_lost += lat_appear.size() - lat_checked;
    lat_clear();
    for (int x = 0; x < 2; x++) lat_acc_q[x].delete();
    lat_epoch = 0;
  endfunction

  // Called at every falling edge of core_clk, once the bench has picked llr_ready and the
  // symbol that the next edge takes
  function automatic void latency_negedge();
    longint edge_now = core_edges;
    if (!core_rst_n) begin
      if (lat_epoch) lat_close(edge_now);
      lat_busy_known = 1;
      lat_busy_fall = -1;
      lat_busy_cleared = -100;
      return;
    end
    if (!lat_epoch) begin
      lat_clear();
      lat_epoch = 1;
      lat_done = edge_now;
      lat_release_edge = edge_now;
      for (int x = 0; x < 2; x++) lat_acc_q[x].delete();
      if (lat_open) begin
        for (int x = 0; x < 2; x++) if (lat_raised[x]) begin
          longint capture = lat_capture[x];
          if (capture < edge_now + 3 + x) capture = edge_now + 3 + x;
          lat_push_access(x, capture);
        end
      end
    end
    if (stream_unchecked) lat_epoch_unchecked = 1;
    if (llr_valid === 1'b1 && !lat_wait) lat_appear.push_back(edge_now);
    lat_wait = llr_valid === 1'b1 && !llr_ready;
    lat_ready_q.push_back(llr_ready);
    if (sym_taken) begin
      lat_accept.push_back(edge_now + 1);
      lat_frame.push_back(offer.frame_start);
    end
    while (lat_done < edge_now) lat_step(lat_done + 1);
    lat_check();
  endfunction

  function automatic void latency_report();
    if (lat_epoch) begin
      while (lat_done < core_edges) lat_step(lat_done + 1);
      lat_check();
    end
    if (lat_epoch && lat_appear.size() > lat_checked && !lat_epoch_unchecked)
      fail($sformatf("latency: %0d LLR words left unchecked", lat_appear.size() - lat_checked));
    $display("[%0.1f ns] latency: %0d LLR words checked, %0d at one edge and %0d within a range (widest %0d cycles), mean %0.2f cycles from accept to appear, first word %0d",
             $realtime, lat_words, lat_exact, lat_ranged, lat_widest,
             lat_words > 0 ? real'(lat_sum) / lat_words : 0.0, lat_first_latency);
  endfunction

  // watchdog
  initial begin
    int limit_us = 1500;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(limit_us * 1000.0);
    max_errors = 1;
    fail($sformatf("watchdog after %0d us", limit_us));
  end

  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    $display("[%0.1f ns] test %s, seed %0d, core_clk %0.3f ns", $realtime, test_name, seed, period_ns);
    if (test_name == "both_resets") begin
      shape = new(16, 50);
      source = new(shape);
      send(40);
    end
    power_on();
    case (test_name)
      "workload":     test_workload();
      "orders":       test_orders();
      "backpressure": test_backpressure();
      "slots":        test_slots();
      "freeze":       test_freeze();
      "refresh":      test_refresh();
      "core_reset":   test_core_reset();
      "cfg_reset":    test_cfg_reset();
      "ack_reset":    test_ack_reset();
      "both_resets":  test_both_resets();
      "hold":         test_hold();
      "mixed":        test_mixed();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
