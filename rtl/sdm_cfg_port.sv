// Register port, cfg_clk side

module sdm_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // register port pins
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // handshake with the core
  output logic        req,
  output logic        hold_we,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack,
  input  logic        busy,
  input  logic [31:0] core_rdata
);

  logic        req_pin;
  logic        we_pin;
  logic [15:0] addr_pin;
  logic [31:0] wdata_pin;
  logic        pin_clk;
  logic        ack_sync;
  logic        ack_held;
  logic        busy_sync;
  logic        raise;
  logic        launch;
  logic        launch_clk;
  logic        finish;
  logic        finish_clk;
  logic        ack_seen;

  // take the pins while a request is offered
  sdm_clock_gate u_pin_gate (
    .clk         (cfg_clk),
    .enable      (reg_req),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    we_pin    <= reg_we;
    addr_pin  <= reg_addr;
    wdata_pin <= reg_wdata;
  end

  // follow the core flags, cleared only by the core reset so that a
  // register port reset keeps watching an access the core has taken
  sdm_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk   (cfg_clk),
    .rst_n (core_rst_n),
    .d     ({ack, busy}),
    .q     ({ack_sync, busy_sync})
  );

  // wait one more cycle on the ack, which keeps every access at eight
  // cycles or more even with a fast core
  always_ff @(posedge cfg_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_held <= 1'b0;
    end else begin
      ack_held <= ack_sync;
    end
  end

  // skip the cycle after reg_ack, whose pin sample still holds the
  // request that was just acknowledged
  assign raise = req_pin & ~req & ~launch & ~ack_seen & ~ack_sync & ~busy_sync & core_rst_n;

  // decide once in a flop, because core_rst_n and ack_sync fall
  // asynchronously and req and the hold registers must agree
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_pin  <= 1'b0;
      launch   <= 1'b0;
      req      <= 1'b0;
      reg_ack  <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      req_pin  <= reg_req;
      launch   <= raise;
      req      <= launch | (req & ~reg_ack);
      reg_ack  <= finish;
      ack_seen <= reg_ack;
    end
  end

  // hold the request for the core
  sdm_clock_gate u_hold_gate (
    .clk         (cfg_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    hold_we    <= we_pin;
    hold_addr  <= addr_pin;
    hold_wdata <= wdata_pin;
  end

  // end the access once the core ack has settled
  assign finish = req & ack_sync & ack_held & ~reg_ack;

  sdm_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    reg_rdata <= core_rdata;
  end

endmodule
