// Demapper stimulus

package sdm_stimulus_pkg;

  typedef struct {
    int i;
    int q;
    bit frame_start;
    int modcod;
  } symbol_t;

  localparam real PI = 3.14159265358979;

  function automatic int random_percent();
    return $urandom_range(99, 0);
  endfunction

  function automatic real gaussian();
    real u1 = (real'($urandom_range(999999, 0)) + 1.0) / 1000000.0;
    real u2 = real'($urandom_range(999999, 0)) / 1000000.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
  endfunction

  function automatic int clip8(real value);
    int rounded = $rtoi(value + ((value < 0.0) ? -0.5 : 0.5));
    if (rounded < -128) return -128;
    if (rounded > 127) return 127;
    return rounded;
  endfunction

  class constellation;
    string name;
    int    rings;
    int    bits;
    int    base0;
    int    size;
    int    count[8];
    int    phase[8];
    real   radius[8];
    int    weight[8];
    int    label[128];
    int    centroid_i[128];
    int    centroid_q[128];

    // Build one of the standard orders (4 to 128 points), 77 for rings of 1, 2 and 64 points, or
    // a single ring of -order points
    function new(int order, int base_value);
      int counts[$];
      real radii[$];
      int phases[$];
      if (order < 0) begin
        name = $sformatf("%0dPSK", -order);
        counts = '{-order};
        radii = '{100.0};
        phases = '{$urandom_range(1023, 0)};
      end else case (order)
        4:   begin name = "QPSK";    counts = '{4};  radii = '{90.0}; phases = '{128}; end
        8:   begin name = "8PSK";    counts = '{8};  radii = '{95.0}; phases = '{0}; end
        16:  begin name = "16APSK";  counts = '{4, 12}; radii = '{42.0, 100.0}; phases = '{128, 43}; end
        32:  begin name = "32APSK";  counts = '{4, 12, 16};
                   radii = '{30.0, 68.0, 110.0}; phases = '{128, 43, 0}; end
        64:  begin name = "64APSK";  counts = '{16, 16, 16, 16};
                   radii = '{30.0, 55.0, 82.0, 112.0}; phases = '{32, 0, 32, 0}; end
        77:  begin name = "sparse rings"; counts = '{1, 2, 6, 2, 64, 2};
                   radii = '{6.0, 24.0, 44.0, 64.0, 92.0, 120.0}; phases = '{0, 100, 20, 300, 5, 700}; end
        default: begin name = "128APSK"; counts = '{16, 16, 16, 16, 16, 48};
                   radii = '{22.0, 38.0, 54.0, 71.0, 89.0, 116.0}; phases = '{32, 0, 32, 0, 32, 11}; end
      endcase
      rings = counts.size();
      size = 0;
      foreach (counts[r]) begin
        count[r] = counts[r];
        radius[r] = radii[r];
        phase[r] = phases[r];
        weight[r] = 170 + 12 * r;
        size += counts[r];
      end
      for (int r = rings; r < 8; r++) begin
        count[r] = 1; radius[r] = 0.0; phase[r] = 0; weight[r] = 0;
      end
      bits = $clog2(size);
      base0 = base_value & 127;
      place_points();
    endfunction

    // Place every point on its ring and give it a Gray label
    function void place_points();
      int number = 0;
      for (int r = 0; r < rings; r++)
        for (int k = 0; k < count[r]; k++) begin
          real turns = (real'(phase[r]) + 1024.0 * k / count[r]) / 1024.0;
          centroid_i[number] = clip8(radius[r] * $cos(2.0 * PI * turns));
          centroid_q[number] = clip8(radius[r] * $sin(2.0 * PI * turns));
          label[number] = number ^ (number >> 1);
          number++;
        end
    endfunction

    function int first(int r);
      int result = base0;
      for (int s = 0; s < r; s++) result += count[s];
      return result & 127;
    endfunction

    function int number_of(int r, int k);
      int result = k;
      for (int s = 0; s < r; s++) result += count[s];
      return result;
    endfunction

    function int index(int r, int k);
      return (first(r) + k) & 127;
    endfunction

    function logic [31:0] geom_word(int r);
      return {6'd0, 10'(phase[r]), 1'b0, 7'(count[r] & 63), 1'b0, 7'(first(r))};
    endfunction

    function logic [31:0] radius_word(int r);
      int threshold = 0;
      int radius2 = $rtoi(radius[r] * radius[r] + 0.5);
      if (r < rings - 1)
        threshold = $rtoi((radius[r] + radius[r + 1]) * (radius[r] + radius[r + 1]) / 4.0 + 0.5);
      return {16'(threshold), 16'(radius2)};
    endfunction

    function logic [31:0] point_word(int number);
      return {9'd0, 7'(label[number]), 8'(centroid_q[number]), 8'(centroid_i[number])};
    endfunction

    function int ring_of(int number);
      int r = 0;
      while (number >= count[r]) begin
        number -= count[r];
        r++;
      end
      return r;
    endfunction
  endclass

  class symbol_source;
    constellation shape;
    real sigma = 3.0;
    int  track_modcod = 8'h21;
    int  untracked_percent = 0;
    int  outlier_percent = 0;
    int  frame_min = 40, frame_max = 200;
    int  ring_mask = 8'hff;
    int  frame_left = 0;
    int  modcod = 0;

    function new(constellation shape_value);
      shape = shape_value;
    endfunction

    // Draw the next symbol, near a random point or anywhere
    function symbol_t next();
      symbol_t s;
      int number, r;
      s.frame_start = (frame_left == 0);
      if (frame_left == 0) begin
        frame_left = $urandom_range(frame_max, frame_min);
        modcod = (random_percent() < untracked_percent) ? ((track_modcod + $urandom_range(255, 1)) & 255)
                                                         : track_modcod;
      end
      frame_left--;
      s.modcod = modcod;
      if (random_percent() < outlier_percent) begin
        case ($urandom_range(5, 0))
          0: begin s.i = 0; s.q = 0; end
          1: begin s.i = -128; s.q = ($urandom_range(1, 0) == 1) ? -128 : 127; end
          2: begin s.i = 127; s.q = ($urandom_range(1, 0) == 1) ? -128 : 127; end
          3: begin s.i = 0; s.q = $urandom_range(255, 0) - 128; end
          4: begin s.i = $urandom_range(255, 0) - 128; s.q = 0; end
          default: begin s.i = $urandom_range(255, 0) - 128; s.q = $urandom_range(255, 0) - 128; end
        endcase
        return s;
      end
      do begin
        number = $urandom_range(shape.size - 1, 0);
        r = shape.ring_of(number);
      end while (((ring_mask >> r) & 1) == 0);
      s.i = clip8(shape.centroid_i[number] + sigma * gaussian());
      s.q = clip8(shape.centroid_q[number] + sigma * gaussian());
      return s;
    endfunction
  endclass

endpackage
