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

  initial begin
    real offset = 3.3;
    void'($value$plusargs("cfg_offset=%f", offset));
    #(offset);
    forever #10 cfg_clk = ~cfg_clk;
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
    if (stall_left > 0) begin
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

    pump();
  end

  // register port checks
  bit ack_before = 0;

  always @(posedge cfg_clk) last_cfg_posedge = $realtime;

  always @(negedge cfg_clk) begin
    if (reg_ack === 1'b1) begin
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

  // One handshake; keep leaves reg_req high for a request that follows at once
  task automatic port_cycle(input bit we, input int addr, input logic [31:0] wdata, input bit keep,
                               output logic [31:0] rdata, output int unsigned high);
    int waited = 0;
    if (raise_now) raise_now = 0;
    else @(negedge cfg_clk);
    reg_req = 1;
    reg_we = we;
    reg_addr = 16'(addr);
    reg_wdata = wdata;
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
    if (status[31:4] !== 0) fail($sformatf("STATUS %08h has bits outside its fields", status));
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
    word[7:0] = 8'(clip8($signed(word[7:0]) + move_i - 2));
    word[15:8] = 8'(clip8($signed(word[15:8]) + move_q - 2));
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
    if (id[31:16] !== 16'h5344 || id[7:0] !== 8'h01 || !(id[15:8] inside {3, 4, 5}))
      fail($sformatf("ID reads %08h", id));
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
    int figure;
    track_modcod = 8'h21;
    load_shape(128, 77);
    source.sigma = 3.0;
    source.untracked_percent = 10;
    source.frame_min = 300;
    source.frame_max = 900;
    send(10700);
    repeat (100) @(negedge core_clk);
    arm_measure(10000);
    set_ctrl(1, 0, 0);
    wait (measure_done);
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
    check(ADDR_POINT_PUB + shape.index(1, 0));
    length = last_handshake;
    $display("[%0.1f ns] reads interrupted in traffic, handshake of %0d cycles", $realtime, length);
    gap_percent = 20;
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

    $display("[%0.1f ns] point writes interrupted in idle", $realtime);
    gap_percent = 0;
    spare = (shape.base0 + shape.size + 20) & 127;
    old_word = {9'd0, 7'h2a, 8'hc3, 8'ha5};
    new_word = {9'd0, 7'h55, 8'h3c, 8'h5a};
    carried = 0;
    dropped = 0;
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
    $display("[%0.1f ns] %0d interrupted point writes carried out, %0d dropped", $realtime, carried, dropped);

    $display("[%0.1f ns] configuration writes interrupted in idle", $realtime);
    old_word = 32'ha5a5_5a5a;
    new_word = ~old_word;
    for (int delay = 0; delay <= length + 1; delay++) begin
      write(ADDR_RADIUS + 7, old_word);
      cfg_reset_in_access(1, ADDR_RADIUS + 7, new_word, delay, completed, rdata);
      port_transfer(0, ADDR_RADIUS + 7, 0, probe, high);
      if (probe === new_word) model.write(ADDR_RADIUS + 7, new_word);
      else if (probe !== old_word)
        fail($sformatf("configuration write after cfg reset in cycle %0d landed as %08h", delay, probe));
      check(ADDR_RADIUS + 7);
    end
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
  endtask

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
