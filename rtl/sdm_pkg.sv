// Demapper shared constants

package sdm_pkg;

  // Pipeline latencies in core_clk edges
  localparam int SEL_LATENCY = 6;
  localparam int LANE_LATENCY = 2;
  localparam int DEC_LATENCY = 1;
  localparam int LLR_LATENCY = 2;

  // CORDIC angles in 1/16384 turn, step 0 first
  localparam logic [9:0][13:0] CORDIC_ANGLE = {
    14'd5, 14'd10, 14'd20, 14'd41, 14'd81,
    14'd163, 14'd324, 14'd639, 14'd1209, 14'd2048
  };

  typedef struct packed {
    logic signed [12:0] x;
    logic signed [12:0] y;
    logic [13:0] z;
  } cordic_t;

  // Rotate one CORDIC step towards the positive x axis
  function automatic cordic_t cordic_step(cordic_t value, int step);
    cordic_t result;
    if (!value.y[12]) begin
      result.x = value.x + (value.y >>> step);
      result.y = value.y - (value.x >>> step);
      result.z = value.z + CORDIC_ANGLE[step];
    end else begin
      result.x = value.x - (value.y >>> step);
      result.y = value.y + (value.x >>> step);
      result.z = value.z - CORDIC_ANGLE[step];
    end
    return result;
  endfunction

endpackage
