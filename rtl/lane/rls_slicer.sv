// Hard decision of one equalised axis onto the constellation grid.
module rls_slicer (
  input  logic signed [15:0] value,       // f = 12
  input  logic [1:0]         modulation,
  input  logic               enable,      // low for the unused layer of rank 1
  output logic signed [4:0]  level,       // odd, 1 - K to K - 1
  output logic signed [13:0] point        // level * c_q, f = 12
);

  // The level is floor(value * inv_c / 2**25), clamped. Comparing the value
  // against ceil(J * 2**25 / inv_c) for each boundary J gives the same
  // answer without a multiplier.
  function automatic int inverse_scale(int modulation_code);
    case (modulation_code)
      0: return 5793;
      1: return 12953;
      2: return 26546;
      default: return 53405;
    endcase
  endfunction

  function automatic int point_scale(int modulation_code);
    case (modulation_code)
      0: return 2896;
      1: return 1295;
      2: return 632;
      default: return 314;
    endcase
  endfunction

  function automatic int boundary(int modulation_code, int j);
    int inverse;
    inverse = inverse_scale(modulation_code);
    if (j > 0) begin
      return (j * 33554432 + inverse - 1) / inverse;
    end
    return -((-j * 33554432) / inverse);
  endfunction

  logic signed [4:0]  level_of [4];
  logic signed [13:0] point_of [4];

  for (genvar m = 0; m < 4; m++) begin : g_modulation
    localparam int HALF = 1 << m;   // K / 2

    logic [2*HALF-2:0] above;
    int count;

    for (genvar j = 0; j < 2 * HALF - 1; j++) begin : g_boundary
      localparam int LIMIT = boundary(m, j - HALF + 1);

      assign above[j] = (value >= 16'(LIMIT));
    end

    always_comb begin
      count = 0;
      for (int j = 0; j < 2 * HALF - 1; j++) begin
        count = count + int'(above[j]);
      end
      level_of[m] = 5'(2 * count - 2 * HALF + 1);
      point_of[m] = 14'((2 * count - 2 * HALF + 1) * point_scale(m));
    end
  end

  assign level = enable ? level_of[modulation] : '0;
  assign point = enable ? point_of[modulation] : '0;

endmodule
