// Centroid register file

module sdm_regfile #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // lane read ports
  input  logic [LANES-1:0][6:0] read_index,
  output logic [LANES-1:0][7:0] read_i,
  output logic [LANES-1:0][7:0] read_q,
  output logic [LANES-1:0][6:0] read_label,

  // write port
  input  logic                  write_centroid,
  input  logic                  write_label,
  input  logic [6:0]            write_index,
  input  logic [7:0]            write_i,
  input  logic [7:0]            write_q,
  input  logic [6:0]            write_label_value
);

  localparam int POINTS = 128;

  logic [POINTS-1:0][7:0] point_i;
  logic [POINTS-1:0][7:0] point_q;
  logic [POINTS-1:0][6:0] point_label;

  // Give each half word its own gate to keep eight flops per gate
  for (genvar k = 0; k < POINTS; k++) begin : g_word
    logic       selected;
    logic       i_clk;
    logic       q_clk;
    logic       label_clk;
    logic [7:0] value_i;
    logic [7:0] value_q;
    logic [6:0] value_label;

    assign selected = write_index == 7'(k);

    sdm_clock_gate_rst u_i_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_centroid & selected),
      .test_enable (scan_en),
      .gated_clk   (i_clk)
    );

    sdm_clock_gate_rst u_q_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_centroid & selected),
      .test_enable (scan_en),
      .gated_clk   (q_clk)
    );

    sdm_clock_gate_rst u_label_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_label & selected),
      .test_enable (scan_en),
      .gated_clk   (label_clk)
    );

    always_ff @(posedge i_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_i <= '0;
      end else begin
        value_i <= write_i;
      end
    end

    always_ff @(posedge q_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= write_q;
      end
    end

    always_ff @(posedge label_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_label <= '0;
      end else begin
        value_label <= write_label_value;
      end
    end

    assign point_i[k]     = value_i;
    assign point_q[k]     = value_q;
    assign point_label[k] = value_label;
  end

  // Read every lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    assign read_i[lane]     = point_i[read_index[lane]];
    assign read_q[lane]     = point_q[read_index[lane]];
    assign read_label[lane] = point_label[read_index[lane]];
  end

endmodule
