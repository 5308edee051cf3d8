// Four-state reset check

`timescale 1ns/1ps

module sdm_xcheck_tb;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic llr_valid;
  logic sym_ready;
  logic reg_ack;
  logic [41:0] llr_data;
  logic llr_frame_start;
  logic [7:0] llr_modcod;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;
  logic [31:0] bist_dout;
  logic reg_req = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  int unknown_cycles = 0;
  int checked_cycles = 0;
  int bad_reads = 0;
  int reads = 0;

  sdm dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .sym_valid(1'b0),
    .sym_ready(sym_ready),
    .sym_i(8'd0),
    .sym_q(8'd0),
    .sym_frame_start(1'b0),
    .sym_modcod(8'd0),
    .llr_valid(llr_valid),
    .llr_ready(1'b1),
    .llr_data(llr_data),
    .llr_frame_start(llr_frame_start),
    .llr_modcod(llr_modcod),
    .reg_req(reg_req),
    .reg_we(1'b0),
    .reg_addr(reg_addr),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .bist_en(1'b0),
    .bist_sel(3'd0),
    .bist_port(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr(8'd0),
    .bist_din(32'd0),
    .bist_dout(bist_dout)
  );

  always #3.75 core_clk = ~core_clk;
  always #10 cfg_clk = ~cfg_clk;

  // sample the control outputs once the resets have acted
  always @(negedge core_clk) begin
    if ($time > 25) begin
      checked_cycles++;
      if ($isunknown({sym_ready, llr_valid, reg_ack, scan_out})) begin
        unknown_cycles++;
        $display("XCHECK unknown at %0t ns: sym_ready=%b llr_valid=%b reg_ack=%b scan_out=%b",
                 $time, sym_ready, llr_valid, reg_ack, scan_out);
      end
    end
  end

  // Read one register and return what reg_rdata carries with reg_ack
  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    int waited = 0;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_addr = addr;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    data = (reg_ack === 1'b1) ? reg_rdata : 'x;
    reg_req = 1'b0;
    reads++;
  endtask

  // STATUS.llr_stalled and the rest of STATUS come only through the register port
  initial begin
    logic [31:0] status;
    logic [31:0] id;
    #800;
    read_register(16'h0002, status);
    read_register(16'h0000, id);
    $display("XCHECK STATUS reads %h, ID reads %h", status, id);
    if ($isunknown(status) || status[4] !== 1'b0) bad_reads++;
    if ($isunknown(id) || id[7:0] !== 8'h02) bad_reads++;
  end

  initial begin
    $display("XCHECK resets low for 32 cfg_clk cycles");
    #640;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("XCHECK resets released, idling 400 core_clk cycles");
    #3000;
    if (unknown_cycles != 0) begin
      $display("XCHECK FAIL: %0d of %0d cycles had an unknown control output", unknown_cycles, checked_cycles);
      $error("control output unknown after reset");
    end else if (reads != 2 || bad_reads != 0) begin
      $display("XCHECK FAIL: %0d of 2 register reads done, %0d unknown or wrong", reads, bad_reads);
      $error("STATUS or ID unknown or wrong after reset");
    end else begin
      $display("XCHECK PASS: %0d cycles, no unknown control output, STATUS and ID known", checked_cycles);
    end
    $finish;
  end
endmodule
