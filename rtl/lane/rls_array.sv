// RLS update of one hypothesis at one tone, on a fixed schedule with folded multipliers.
module rls_array #(
  parameter int MAC_COLUMNS = ipt_pkg::MAC_COLUMNS
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [2:0]   in_hyp,
  input  logic         in_void,
  input  logic [127:0] in_r,
  input  logic [351:0] in_state,
  input  logic [31:0]  in_metric,
  input  logic [15:0]  lambda,        // sampled with in_valid
  input  logic [15:0]  lambda_inv,    // sampled with in_valid

  output logic         out_valid,
  output logic [2:0]   out_hyp,
  output logic [351:0] out_state,
  output logic [31:0]  out_metric
);

  // SCHEDULE
  // Every step runs at a fixed offset from in_valid. Offset t is the cycle in
  // which stage_valid[t] is high, and a register loaded at offset t is read
  // from offset t + 1. Updates arrive at least II cycles apart, so a register
  // loaded once per update holds its value for II offsets. Hardware is shared
  // only within such a window, because the spacing may be any value of II or
  // more.
  localparam int II = (36 + MAC_COLUMNS - 1) / MAC_COLUMNS;
  localparam int LATENCY_BOUND = 8 * II - 4;
  localparam int RECIP_BITS = 3;
  localparam int RECIP_LATENCY = 1 + (15 + RECIP_BITS - 1) / RECIP_BITS;
  localparam int SPARE = 1;           // cycles of the bound kept free

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int units_for(int ops, int cycles);
    return (ops + cycles - 1) / cycles;
  endfunction

  function automatic int cycles_for(int ops, int units);
    return (ops + units - 1) / units;
  endfunction

  // A folded step spends one more offset on its operand registers, and a
  // sum of several products one more on the product registers.
  function automatic int fold_latency(int ops, int units, int terms);
    return cycles_for(ops, units) + ((units < ops) ? 1 : 0) + ((terms > 1) ? 1 : 0);
  endfunction

  // Units for a step that may take up to span offsets. A fold needs at least
  // two cycles beyond its operand and product registers.
  function automatic int units_within(int ops, int span, int terms);
    int overhead;
    overhead = 1 + ((terms > 1) ? 1 : 0);
    return (span >= overhead + 2) ? units_for(ops, min2(II, span - overhead)) : ops;
  endfunction

  // Cycles of a fold on the critical path that adds at most budget offsets
  // and takes at most limit cycles. A fold of c cycles adds c offsets to the
  // unfolded step.
  function automatic int fold_cycles(int ops, int budget, int limit);
    return (budget >= 2 && limit >= 2) ? cycles_for(ops, units_for(ops, min2(limit, budget))) : 1;
  endfunction

  function automatic int fold_cost(int cycles);
    return (cycles > 1) ? cycles : 0;
  endfunction

  // Latency with every critical step unfolded. The rest of the bound is
  // spent on folding the Gram matrix, the update of P, the gain and the
  // equaliser, in the split that leaves the fewest cells by the weights
  // below (cells per unit at MAC_COLUMNS = 6, in hundreds).
  localparam int MIN_LATENCY = 20 + 2 * RECIP_LATENCY;
  localparam int SLACK = LATENCY_BOUND - SPARE - MIN_LATENCY;

  function automatic int plan_cost(int gram, int update, int gain, int equalise);
    return 20 * units_for(16, gram) + 21 * units_for(8, update) + 15 * units_for(4, gain) + 16 * units_for(4, equalise);
  endfunction

  // The update of P reads every gain while the gain fold still holds them,
  // so those two folds share II + 1 cycles.
  function automatic int best_plan();
    int best;
    int best_cost;
    best = 1010101;
    best_cost = plan_cost(1, 1, 1, 1);
    for (int g = 1; g <= II; g++) begin
      for (int t = 1; t <= II; t++) begin
        for (int k = 1; k <= II + 1 - t; k++) begin
          for (int x = 1; x <= II; x++) begin
            if (g != 1 && fold_cycles(16, g, g) != g) continue;
            if (t != 1 && fold_cycles(8, t, t) != t) continue;
            if (k != 1 && fold_cycles(4, k, k) != k) continue;
            if (x != 1 && fold_cycles(4, x, x) != x) continue;
            if (fold_cost(g) + fold_cost(t) + fold_cost(k) + fold_cost(x) > SLACK) continue;
            if (plan_cost(g, t, k, x) < best_cost) begin
              best_cost = plan_cost(g, t, k, x);
              best = 1000000 * g + 10000 * t + 100 * k + x;
            end
          end
        end
      end
    end
    return best;
  endfunction

  localparam int PLAN = best_plan();
  localparam int GRAM_CYCLES = PLAN / 1000000;
  localparam int T_CYCLES = (PLAN / 10000) % 100;
  localparam int K_CYCLES = (PLAN / 100) % 100;
  localparam int XE_CYCLES = PLAN % 100;

  // Gram matrix
  localparam int GRAM_UNITS = units_for(16, GRAM_CYCLES);
  localparam int GRAM_LATENCY = fold_latency(16, GRAM_UNITS, 2);
  localparam int T_GRAM = 1;
  localparam int T_GSUM = T_GRAM + GRAM_LATENCY;

  // matched filter
  localparam int Z_UNITS = units_within(16, GRAM_LATENCY + 3, 2);
  localparam int Z_CYCLES = cycles_for(16, Z_UNITS);
  localparam int Z_LATENCY = fold_latency(16, Z_UNITS, 2);
  localparam int T_Z = 1;
  localparam int T_ZSUM = T_Z + Z_LATENCY;

  // divisor and numerators
  localparam int T_DET = T_GSUM + 1;
  localparam int T_DSUM = T_DET + 1;
  localparam int N_UNITS = units_within(12, min2(5, II - 1), 1);
  localparam int N_CYCLES = cycles_for(12, N_UNITS);
  localparam int N_LATENCY = fold_latency(12, N_UNITS, 1);
  localparam int T_N = max2(T_GSUM, T_ZSUM) + 1;
  localparam int T_NSUM = T_N + N_LATENCY;

  // first reciprocal, equaliser and slicer
  localparam int T_RECIP1 = T_DSUM + 1;
  localparam int Q1_READY = T_RECIP1 + RECIP_LATENCY;
  localparam int XE_UNITS = units_for(4, XE_CYCLES);
  localparam int XE_LATENCY = XE_CYCLES + ((XE_CYCLES > 1) ? 1 : 0) + 1;
  localparam int T_XE = max2(Q1_READY, T_NSUM + 1);
  localparam int T_SLICE = T_XE + XE_LATENCY;

  // gain
  localparam int PCQ_UNITS = units_within(4, 5, 1);
  localparam int PCQ_CYCLES = cycles_for(4, PCQ_UNITS);
  localparam int PCQ_LATENCY = fold_latency(4, PCQ_UNITS, 1);
  localparam int T_U = T_SLICE + 1;
  localparam int T_PCQ = T_U - PCQ_LATENCY;
  localparam int T_USUM = T_U + 1;
  localparam int T_ALPHA = T_USUM + 1;
  localparam int T_ASUM = T_ALPHA + 1;
  localparam int T_RECIP2 = T_ASUM + 1;
  localparam int T_K = T_RECIP2 + RECIP_LATENCY;
  localparam int K_UNITS = units_for(4, K_CYCLES);
  localparam int K_LATENCY = K_CYCLES + ((K_CYCLES > 1) ? 1 : 0) + 1;
  localparam int K_SPAN = II - K_CYCLES + 1;   // offsets over which every gain is readable

  // error and metric
  // The level sums read H and the levels, the scaling reads the sums, and
  // both folds must end while the first sums are still held.
  localparam int E_UNITS = units_for(8, (II + 2) / 2);
  localparam int E_CYCLES = cycles_for(8, E_UNITS);
  localparam int E_LATENCY = fold_latency(8, E_UNITS, 1);
  localparam int ES_UNITS = units_for(8, II + 1 - E_CYCLES);
  localparam int ES_CYCLES = cycles_for(8, ES_UNITS);
  localparam int ES_LATENCY = fold_latency(8, ES_UNITS, 1);
  localparam int T_E = T_U;
  localparam int T_ESCALE = T_E + E_LATENCY;
  localparam int T_ESUM = T_ESCALE + ES_LATENCY;
  localparam int ERR_UNITS = units_within(4, 6, 2);
  localparam int ERR_LATENCY = fold_latency(4, ERR_UNITS, 2);
  localparam int T_ERR = T_ESUM + 1;
  localparam int T_MSUM = T_ERR + ERR_LATENCY;

  // update of P
  localparam int T_UNITS = units_for(8, T_CYCLES);
  localparam int T_LATENCY = fold_latency(8, T_UNITS, 2);
  localparam int T_T = T_K + K_LATENCY;
  localparam int T_TSUB = T_T + T_LATENCY;
  localparam int T_P = T_TSUB + 1;
  localparam int T_OUT = T_P + 1;
  localparam int LATENCY = T_OUT + 1;
  localparam int STAGES = LATENCY + 1;

  // update of H, folded into the time that the update of P takes
  localparam int H_UNITS = units_within(16, min2(T_OUT - T_T, K_SPAN + 2), 2);
  localparam int H_CYCLES = cycles_for(16, H_UNITS);
  localparam int H_LATENCY = fold_latency(16, H_UNITS, 2);
  localparam int T_H = T_OUT - H_LATENCY;

  // STAGE VALIDS
  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:1]      stage_valid_q;
  logic [T_OUT:0][3:0]    info;          // {void, hypothesis} at each offset
  logic [T_OUT:1][3:0]    info_q;

  assign stage_valid = {stage_valid_q, in_valid};
  assign info = {info_q, in_void, in_hyp};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= stage_valid[STAGES-2:0];
    end
  end

  always_ff @(posedge clk) begin
    info_q <= info[T_OUT-1:0];
  end

  // INPUT CAPTURE
  logic [351:0] state_q;
  logic [127:0] r_q;
  logic [31:0]  metric_q;
  logic [15:0]  lambda_q;
  logic [15:0]  lambda_inv_q;

  // The forgetting factor travels with each update, so a new slot's value
  // can be applied while the previous slot's last updates are in flight.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      state_q <= in_state;
      r_q <= in_r;
      metric_q <= in_metric;
      lambda_q <= lambda;
      lambda_inv_q <= lambda_inv;
    end
  end

  logic signed [15:0] h_re [4][2];
  logic signed [15:0] h_im [4][2];
  logic signed [15:0] r_re [4];
  logic signed [15:0] r_im [4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int l = 0; l < 2; l++) begin
        h_re[a][l] = state_q[32 * (2 * a + l) +: 16];
        h_im[a][l] = state_q[32 * (2 * a + l) + 16 +: 16];
      end
      r_re[a] = r_q[32 * a +: 16];
      r_im[a] = r_q[32 * a + 16 +: 16];
    end
  end

  // GRAM MATRIX
  // Per antenna: |H0|^2, |H1|^2, re and im of conj(H0) H1.
  logic signed [15:0] gram_a [16][2];
  logic signed [15:0] gram_b [16][2];
  logic signed [32:0] gram_part [16];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      gram_a[4 * a][0] = h_re[a][0];
      gram_b[4 * a][0] = h_re[a][0];
      gram_a[4 * a][1] = h_im[a][0];
      gram_b[4 * a][1] = h_im[a][0];
      gram_a[4 * a + 1][0] = h_re[a][1];
      gram_b[4 * a + 1][0] = h_re[a][1];
      gram_a[4 * a + 1][1] = h_im[a][1];
      gram_b[4 * a + 1][1] = h_im[a][1];
      gram_a[4 * a + 2][0] = h_re[a][0];
      gram_b[4 * a + 2][0] = h_re[a][1];
      gram_a[4 * a + 2][1] = h_im[a][0];
      gram_b[4 * a + 2][1] = h_im[a][1];
      gram_a[4 * a + 3][0] = h_re[a][0];
      gram_b[4 * a + 3][0] = h_im[a][1];
      gram_a[4 * a + 3][1] = h_im[a][0];
      gram_b[4 * a + 3][1] = h_re[a][1];
    end
  end

  rls_dot_fold #(
    .OPS(16), .UNITS(GRAM_UNITS), .TERMS(2), .A_WIDTH(16), .B_WIDTH(16), .RESULT_WIDTH(33),
    .NEGATE(32'h8080_8080)
  ) u_gram (
    .clk, .active(stage_valid[T_GRAM +: GRAM_LATENCY]), .a(gram_a), .b(gram_b), .result(gram_part)
  );

  logic signed [34:0] gram_sum [4];
  logic signed [17:0] gram_sat [4];
  logic signed [17:0] g00_q;
  logic signed [17:0] g11_q;
  logic signed [17:0] g01_re_q;
  logic signed [17:0] g01_im_q;

  for (genvar k = 0; k < 4; k++) begin : g_gram_sum
    assign gram_sum[k] = 35'(gram_part[k]) + 35'(gram_part[4 + k]) + 35'(gram_part[8 + k]) + 35'(gram_part[12 + k]);

    rls_sat #(.IN_WIDTH(25), .OUT_WIDTH(18)) u_sat (.value(25'(gram_sum[k] >>> 10)), .result(gram_sat[k]));
  end

  always_ff @(posedge clk) begin
    if (stage_valid[T_GSUM]) begin
      g00_q <= gram_sat[0];
      g11_q <= gram_sat[1];
      g01_re_q <= gram_sat[2];
      g01_im_q <= gram_sat[3];
    end
  end

  // MATCHED FILTER
  // Op 4a + 2l + part: re and im of conj(H[a][l]) r[a].
  logic signed [15:0] z_a [16][2];
  logic signed [15:0] z_b [16][2];
  logic signed [32:0] z_part [16];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int l = 0; l < 2; l++) begin
        z_a[4 * a + 2 * l][0] = h_re[a][l];
        z_b[4 * a + 2 * l][0] = r_re[a];
        z_a[4 * a + 2 * l][1] = h_im[a][l];
        z_b[4 * a + 2 * l][1] = r_im[a];
        z_a[4 * a + 2 * l + 1][0] = h_re[a][l];
        z_b[4 * a + 2 * l + 1][0] = r_im[a];
        z_a[4 * a + 2 * l + 1][1] = h_im[a][l];
        z_b[4 * a + 2 * l + 1][1] = r_re[a];
      end
    end
  end

  rls_dot_fold #(
    .OPS(16), .UNITS(Z_UNITS), .TERMS(2), .A_WIDTH(16), .B_WIDTH(16), .RESULT_WIDTH(33),
    .NEGATE(32'h8888_8888)
  ) u_match (
    .clk, .active(stage_valid[T_Z +: Z_LATENCY]), .a(z_a), .b(z_b), .result(z_part)
  );

  logic signed [34:0] z_sum [4];
  logic signed [17:0] z_sat [4];
  logic signed [17:0] z_q [4];        // z0 re, z0 im, z1 re, z1 im

  for (genvar k = 0; k < 4; k++) begin : g_match_sum
    assign z_sum[k] = 35'(z_part[k]) + 35'(z_part[4 + k]) + 35'(z_part[8 + k]) + 35'(z_part[12 + k]);

    rls_sat #(.IN_WIDTH(28), .OUT_WIDTH(18)) u_sat (.value(28'(z_sum[k] >>> 7)), .result(z_sat[k]));
  end

  always_ff @(posedge clk) begin
    if (stage_valid[T_ZSUM]) begin
      z_q <= z_sat;
    end
  end

  // DIVISOR
  logic signed [35:0] det_main;
  logic signed [35:0] det_re_square;
  logic signed [35:0] det_im_square;
  logic signed [35:0] det_main_q;
  logic signed [35:0] det_re_square_q;
  logic signed [35:0] det_im_square_q;
  logic signed [37:0] det_full;
  logic signed [23:0] det_sat;
  logic signed [23:0] divisor_q;

  assign det_main = g00_q * g11_q;
  assign det_re_square = g01_re_q * g01_re_q;
  assign det_im_square = g01_im_q * g01_im_q;

  always_ff @(posedge clk) begin
    if (stage_valid[T_DET]) begin
      det_main_q <= det_main;
      det_re_square_q <= det_re_square;
      det_im_square_q <= det_im_square;
    end
  end

  assign det_full = 38'(det_main_q) - 38'(det_re_square_q) - 38'(det_im_square_q);

  rls_sat #(.IN_WIDTH(26), .OUT_WIDTH(24)) u_det_sat (.value(26'(det_full >>> 12)), .result(det_sat));

  always_ff @(posedge clk) begin
    if (stage_valid[T_DSUM]) begin
      if (info[T_DSUM][2]) begin
        divisor_q <= det_sat;
      end else begin
        divisor_q <= 24'(g00_q) <<< 2;
      end
    end
  end

  // NUMERATORS
  // n0 = g11 z0 - g01 z1 and n1 = g00 z1 - conj(g01) z0, re and im.
  logic [71:0] gram_n;
  logic [71:0] gram_n_carry;
  logic [71:0] z_n;
  logic [71:0] z_n_carry;

  assign gram_n = {g00_q, g11_q, g01_re_q, g01_im_q};
  assign z_n = {z_q[0], z_q[1], z_q[2], z_q[3]};

  rls_carry #(.WIDTH(72), .II(II), .SOURCE(T_GSUM + 1), .FIRST(T_N), .LAST(T_N + N_CYCLES - 1), .STAGES(STAGES))
    u_gram_n (.clk, .stage_valid, .d(gram_n), .q(gram_n_carry));
  rls_carry #(.WIDTH(72), .II(II), .SOURCE(T_ZSUM + 1), .FIRST(T_N), .LAST(T_NSUM), .STAGES(STAGES))
    u_z_n (.clk, .stage_valid, .d(z_n), .q(z_n_carry));

  logic signed [17:0] n_g00;
  logic signed [17:0] n_g11;
  logic signed [17:0] n_g01_re;
  logic signed [17:0] n_g01_im;
  logic signed [17:0] n_z0_re;
  logic signed [17:0] n_z0_im;
  logic signed [17:0] n_z1_re;
  logic signed [17:0] n_z1_im;
  logic signed [17:0] n_a [12][1];
  logic signed [17:0] n_b [12][1];
  logic signed [35:0] n_product [12];

  assign {n_g00, n_g11, n_g01_re, n_g01_im} = gram_n_carry;
  assign {n_z0_re, n_z0_im, n_z1_re, n_z1_im} = z_n_carry;

  // Products 3k to 3k + 2 of numerator part k, summed below with the signs
  // (+, -, +), (+, -, -), (+, -, -) and (+, -, +).
  always_comb begin
    n_a[0][0] = n_g11;
    n_b[0][0] = n_z0_re;
    n_a[1][0] = n_g01_re;
    n_b[1][0] = n_z1_re;
    n_a[2][0] = n_g01_im;
    n_b[2][0] = n_z1_im;
    n_a[3][0] = n_g11;
    n_b[3][0] = n_z0_im;
    n_a[4][0] = n_g01_re;
    n_b[4][0] = n_z1_im;
    n_a[5][0] = n_g01_im;
    n_b[5][0] = n_z1_re;
    n_a[6][0] = n_g00;
    n_b[6][0] = n_z1_re;
    n_a[7][0] = n_g01_re;
    n_b[7][0] = n_z0_re;
    n_a[8][0] = n_g01_im;
    n_b[8][0] = n_z0_im;
    n_a[9][0] = n_g00;
    n_b[9][0] = n_z1_im;
    n_a[10][0] = n_g01_re;
    n_b[10][0] = n_z0_im;
    n_a[11][0] = n_g01_im;
    n_b[11][0] = n_z0_re;
  end

  rls_dot_fold #(
    .OPS(12), .UNITS(N_UNITS), .TERMS(1), .A_WIDTH(18), .B_WIDTH(18), .RESULT_WIDTH(36)
  ) u_numerator (
    .clk, .active(stage_valid[T_N +: N_LATENCY]), .a(n_a), .b(n_b), .result(n_product)
  );

  logic signed [37:0] n_part [4];

  assign n_part[0] = 38'(n_product[0]) - 38'(n_product[1]) + 38'(n_product[2]);
  assign n_part[1] = 38'(n_product[3]) - 38'(n_product[4]) - 38'(n_product[5]);
  assign n_part[2] = 38'(n_product[6]) - 38'(n_product[7]) - 38'(n_product[8]);
  assign n_part[3] = 38'(n_product[9]) - 38'(n_product[10]) + 38'(n_product[11]);

  logic signed [23:0] n_sat [4];
  logic signed [23:0] numerator_q [4];   // n0 re, n0 im, n1 re, n1 im

  for (genvar k = 0; k < 4; k++) begin : g_numerator_sat
    rls_sat #(.IN_WIDTH(26), .OUT_WIDTH(24)) u_sat (.value(26'(n_part[k] >>> 12)), .result(n_sat[k]));
  end

  always_ff @(posedge clk) begin
    if (stage_valid[T_NSUM]) begin
      if (info[T_NSUM][2]) begin
        numerator_q <= n_sat;
      end else begin
        numerator_q[0] <= 24'(n_z0_re) <<< 2;
        numerator_q[1] <= 24'(n_z0_im) <<< 2;
        numerator_q[2] <= '0;
        numerator_q[3] <= '0;
      end
    end
  end

  // FIRST RECIPROCAL
  logic [15:0] quotient1;
  logic [4:0]  leading1;

  rls_reciprocal #(.BITS_PER_STAGE(RECIP_BITS)) u_recip1 (
    .clk, .active(stage_valid[T_RECIP1 +: RECIP_LATENCY]), .divisor(divisor_q),
    .quotient(quotient1), .leading(leading1)
  );

  // EQUALISER
  logic [95:0]        numerator_flat;
  logic [95:0]        numerator_carry;
  logic signed [23:0] numerator_xe [4];
  logic signed [15:0] equalised [4];

  assign numerator_flat = {numerator_q[3], numerator_q[2], numerator_q[1], numerator_q[0]};

  rls_carry #(.WIDTH(96), .II(II), .SOURCE(T_NSUM + 1), .FIRST(T_XE), .LAST(T_XE + XE_CYCLES - 1), .STAGES(STAGES))
    u_numerator_xe (.clk, .stage_valid, .d(numerator_flat), .q(numerator_carry));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      numerator_xe[k] = numerator_carry[24 * k +: 24];
    end
  end

  rls_scale #(.SPLIT(8), .OUT_WIDTH(16), .OPS(4), .UNITS(XE_UNITS)) u_equalise (
    .clk, .active(stage_valid[T_XE +: XE_LATENCY]), .value(numerator_xe), .quotient(quotient1),
    .leading(leading1), .result(equalised)
  );

  // SLICER
  logic signed [4:0]  level [4];     // x0 re, x0 im, x1 re, x1 im
  logic signed [13:0] point [4];
  logic signed [4:0]  level_q [4];
  logic signed [13:0] x_q [4];

  for (genvar k = 0; k < 4; k++) begin : g_slice
    rls_slicer u_slicer (
      .value(equalised[k]), .modulation(info[T_SLICE][1:0]), .enable(k < 2 || info[T_SLICE][2]),
      .level(level[k]), .point(point[k])
    );
  end

  always_ff @(posedge clk) begin
    if (stage_valid[T_SLICE]) begin
      level_q <= level;
      x_q <= point;
    end
  end

  // STATE CARRIES
  logic [255:0] h_flat_e;
  logic [255:0] h_flat_out;
  logic [127:0] r_flat_e;
  logic [95:0]  p_flat_pcq;
  logic [95:0]  p_flat_out;
  logic [31:0]  metric_err;

  rls_carry #(.WIDTH(256), .II(II), .SOURCE(1), .FIRST(T_E), .LAST(T_E + E_CYCLES - 1), .STAGES(STAGES))
    u_h_e (.clk, .stage_valid, .d(state_q[255:0]), .q(h_flat_e));
  rls_carry #(.WIDTH(256), .II(II), .SOURCE(T_E), .FIRST(T_OUT), .LAST(T_OUT), .STAGES(STAGES))
    u_h_out (.clk, .stage_valid, .d(h_flat_e), .q(h_flat_out));
  rls_carry #(.WIDTH(128), .II(II), .SOURCE(1), .FIRST(T_ESUM), .LAST(T_ESUM), .STAGES(STAGES))
    u_r_e (.clk, .stage_valid, .d(r_q), .q(r_flat_e));
  rls_carry #(.WIDTH(96), .II(II), .SOURCE(1), .FIRST(T_PCQ), .LAST(T_PCQ + PCQ_CYCLES - 1), .STAGES(STAGES))
    u_p_pcq (.clk, .stage_valid, .d(state_q[351:256]), .q(p_flat_pcq));
  rls_carry #(.WIDTH(96), .II(II), .SOURCE(T_PCQ), .FIRST(T_TSUB), .LAST(T_OUT), .STAGES(STAGES))
    u_p_out (.clk, .stage_valid, .d(p_flat_pcq), .q(p_flat_out));
  rls_carry #(.WIDTH(32), .II(II), .SOURCE(1), .FIRST(T_MSUM), .LAST(T_MSUM), .STAGES(STAGES))
    u_metric (.clk, .stage_valid, .d(metric_q), .q(metric_err));

  // P TIMES POINT SCALE
  // u = P x is formed as (P c_q) * level, so the products on the gain path
  // are only 5 bits deep.
  logic signed [23:0] pcq_a [4][1];
  logic signed [12:0] pcq_b [4][1];
  logic signed [36:0] pcq [4];        // p00, p11, p01 re, p01 im
  logic signed [12:0] point_scale;

  // The fold spans several offsets, so the modulation is taken from
  // whichever of them holds the update.
  logic [1:0] pcq_modulation;

  always_comb begin
    pcq_modulation = '0;
    for (int c = 0; c < PCQ_CYCLES; c++) begin
      pcq_modulation = pcq_modulation | (stage_valid[T_PCQ + c] ? info[T_PCQ + c][1:0] : 2'd0);
    end
  end

  always_comb begin
    case (pcq_modulation)
      2'd0: point_scale = 13'sd2896;
      2'd1: point_scale = 13'sd1295;
      2'd2: point_scale = 13'sd632;
      default: point_scale = 13'sd314;
    endcase
    for (int k = 0; k < 4; k++) begin
      pcq_a[k][0] = p_flat_pcq[24 * k +: 24];
      pcq_b[k][0] = point_scale;
    end
  end

  rls_dot_fold #(
    .OPS(4), .UNITS(PCQ_UNITS), .TERMS(1), .A_WIDTH(24), .B_WIDTH(13), .RESULT_WIDTH(37)
  ) u_pcq (
    .clk, .active(stage_valid[T_PCQ +: PCQ_LATENCY]), .a(pcq_a), .b(pcq_b), .result(pcq)
  );

  // GAIN NUMERATOR
  // u0 = p00 x0 + p01 x1, u1 = conj(p01) x0 + p11 x1
  logic signed [36:0] u_a [4][3];
  logic signed [4:0]  u_b [4][3];
  logic signed [31:0] u_part [4];     // u before saturation, f = 16

  always_comb begin
    u_a[0] = '{pcq[0], pcq[2], pcq[3]};
    u_b[0] = '{level_q[0], level_q[2], level_q[3]};
    u_a[1] = '{pcq[0], pcq[2], pcq[3]};
    u_b[1] = '{level_q[1], level_q[3], level_q[2]};
    u_a[2] = '{pcq[2], pcq[3], pcq[1]};
    u_b[2] = '{level_q[0], level_q[1], level_q[2]};
    u_a[3] = '{pcq[2], pcq[3], pcq[1]};
    u_b[3] = '{level_q[1], level_q[0], level_q[3]};
  end

  // The products are only three partial products deep, so their sum needs
  // no register of its own.
  rls_dot_fold #(
    .OPS(4), .UNITS(4), .TERMS(3), .A_WIDTH(37), .B_WIDTH(5), .RESULT_WIDTH(44), .SHIFT(12),
    .NEGATE(12'b010_000_000_100), .SPLIT_SUM(1'b0)
  ) u_gain_numerator (
    .clk, .active(stage_valid[T_U +: 1]), .a(u_a), .b(u_b), .result(u_part)
  );

  logic signed [23:0] u_clamped [4];
  logic signed [23:0] u_q [4];        // u0 re, u0 im, u1 re, u1 im

  for (genvar k = 0; k < 4; k++) begin : g_gain_sat
    rls_sat #(.IN_WIDTH(32), .OUT_WIDTH(24)) u_sat (.value(u_part[k]), .result(u_clamped[k]));
  end

  always_ff @(posedge clk) begin
    if (stage_valid[T_USUM]) begin
      u_q <= u_clamped;
    end
  end

  // ALPHA
  logic signed [13:0] alpha_a [4][1];
  logic signed [23:0] alpha_b [4][1];
  logic signed [37:0] energy_part [4];
  logic signed [39:0] energy;
  logic signed [28:0] alpha_full;
  logic signed [23:0] alpha_sat;
  logic signed [23:0] alpha_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      alpha_a[k][0] = x_q[k];
      alpha_b[k][0] = u_q[k];
    end
  end

  rls_dot_fold #(
    .OPS(4), .UNITS(4), .TERMS(1), .A_WIDTH(14), .B_WIDTH(24), .RESULT_WIDTH(38)
  ) u_energy (
    .clk, .active(stage_valid[T_ALPHA +: 1]), .a(alpha_a), .b(alpha_b), .result(energy_part)
  );

  assign energy = 40'(energy_part[0]) + 40'(energy_part[1]) + 40'(energy_part[2]) + 40'(energy_part[3]);

  logic [15:0] lambda_alpha;

  rls_carry #(.WIDTH(16), .II(II), .SOURCE(1), .FIRST(T_ASUM), .LAST(T_ASUM), .STAGES(STAGES))
    u_lambda (.clk, .stage_valid, .d(lambda_q), .q(lambda_alpha));

  assign alpha_full = 29'(energy >>> 12) + 29'(signed'({1'b0, lambda_alpha}));

  rls_sat #(.IN_WIDTH(29), .OUT_WIDTH(24)) u_alpha_sat (.value(alpha_full), .result(alpha_sat));

  always_ff @(posedge clk) begin
    if (stage_valid[T_ASUM]) begin
      alpha_q <= alpha_sat;
    end
  end

  // SECOND RECIPROCAL
  logic [15:0] quotient2;
  logic [4:0]  leading2;

  rls_reciprocal #(.BITS_PER_STAGE(RECIP_BITS)) u_recip2 (
    .clk, .active(stage_valid[T_RECIP2 +: RECIP_LATENCY]), .divisor(alpha_q),
    .quotient(quotient2), .leading(leading2)
  );

  // GAIN
  logic [95:0]        u_flat;
  logic [95:0]        u_carry_k;
  logic [95:0]        u_carry_t;
  logic signed [23:0] u_k [4];
  logic signed [23:0] u_late [4];
  logic signed [17:0] gain [4];       // k0 re, k0 im, k1 re, k1 im

  assign u_flat = {u_q[3], u_q[2], u_q[1], u_q[0]};

  rls_carry #(.WIDTH(96), .II(II), .SOURCE(T_USUM + 1), .FIRST(T_K), .LAST(T_K + K_CYCLES - 1), .STAGES(STAGES))
    u_u_k (.clk, .stage_valid, .d(u_flat), .q(u_carry_k));
  rls_carry #(.WIDTH(96), .II(II), .SOURCE(T_USUM + 1), .FIRST(T_T), .LAST(T_T + T_CYCLES - 1), .STAGES(STAGES))
    u_u_t (.clk, .stage_valid, .d(u_flat), .q(u_carry_t));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      u_k[k] = u_carry_k[24 * k +: 24];
      u_late[k] = u_carry_t[24 * k +: 24];
    end
  end

  rls_scale #(.SPLIT(6), .OUT_WIDTH(18), .OPS(4), .UNITS(K_UNITS)) u_gain (
    .clk, .active(stage_valid[T_K +: K_LATENCY]), .value(u_k), .quotient(quotient2),
    .leading(leading2), .result(gain)
  );

  // Gains as read by the updates of P and H
  logic [71:0]        gain_flat;
  logic [71:0]        gain_carry_t;
  logic [71:0]        gain_carry_h;
  logic signed [17:0] gain_t [4];
  logic signed [17:0] gain_h [4];

  assign gain_flat = {gain[3], gain[2], gain[1], gain[0]};

  rls_carry #(.WIDTH(72), .II(II), .SOURCE(T_T), .SPAN(K_SPAN), .FIRST(T_T), .LAST(T_T + T_CYCLES - 1), .STAGES(STAGES))
    u_gain_t (.clk, .stage_valid, .d(gain_flat), .q(gain_carry_t));
  rls_carry #(.WIDTH(72), .II(II), .SOURCE(T_T), .SPAN(K_SPAN), .FIRST(T_H), .LAST(T_H + H_CYCLES - 1), .STAGES(STAGES))
    u_gain_h (.clk, .stage_valid, .d(gain_flat), .q(gain_carry_h));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      gain_t[k] = gain_carry_t[18 * k +: 18];
      gain_h[k] = gain_carry_h[18 * k +: 18];
    end
  end

  // ERROR
  // Every x is level * c_q, so the sum over layers of H x is formed as
  // c_q times the sum of H * level, which needs 5-bit products only.
  // Op 2a + part: the re or im part of the sum for antenna a.
  logic signed [15:0] h_e_re [4][2];
  logic signed [15:0] h_e_im [4][2];
  logic signed [15:0] e_a [8][4];
  logic signed [4:0]  e_b [8][4];
  logic signed [22:0] level_sum [8];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int l = 0; l < 2; l++) begin
        h_e_re[a][l] = h_flat_e[32 * (2 * a + l) +: 16];
        h_e_im[a][l] = h_flat_e[32 * (2 * a + l) + 16 +: 16];
        e_a[2 * a][2 * l] = h_e_re[a][l];
        e_b[2 * a][2 * l] = level_q[2 * l];
        e_a[2 * a][2 * l + 1] = h_e_im[a][l];
        e_b[2 * a][2 * l + 1] = level_q[2 * l + 1];
        e_a[2 * a + 1][2 * l] = h_e_re[a][l];
        e_b[2 * a + 1][2 * l] = level_q[2 * l + 1];
        e_a[2 * a + 1][2 * l + 1] = h_e_im[a][l];
        e_b[2 * a + 1][2 * l + 1] = level_q[2 * l];
      end
    end
  end

  rls_dot_fold #(
    .OPS(8), .UNITS(E_UNITS), .TERMS(4), .A_WIDTH(16), .B_WIDTH(5), .RESULT_WIDTH(23),
    .NEGATE(32'h0A0A_0A0A), .SPLIT_SUM(1'b0)
  ) u_error (
    .clk, .active(stage_valid[T_E +: E_LATENCY]), .a(e_a), .b(e_b), .result(level_sum)
  );

  // The fold spans several offsets, so the modulation is taken from
  // whichever of them holds the update.
  logic [1:0]         e_modulation;
  logic signed [12:0] e_point_scale;
  logic signed [22:0] error_scale_a [8][1];
  logic signed [12:0] error_scale_b [8][1];
  logic signed [35:0] e_part [8];

  always_comb begin
    e_modulation = '0;
    for (int c = 0; c < ES_CYCLES; c++) begin
      e_modulation = e_modulation | (stage_valid[T_ESCALE + c] ? info[T_ESCALE + c][1:0] : 2'd0);
    end
    case (e_modulation)
      2'd0: e_point_scale = 13'sd2896;
      2'd1: e_point_scale = 13'sd1295;
      2'd2: e_point_scale = 13'sd632;
      default: e_point_scale = 13'sd314;
    endcase
    for (int k = 0; k < 8; k++) begin
      error_scale_a[k][0] = level_sum[k];
      error_scale_b[k][0] = e_point_scale;
    end
  end

  rls_dot_fold #(
    .OPS(8), .UNITS(ES_UNITS), .TERMS(1), .A_WIDTH(23), .B_WIDTH(13), .RESULT_WIDTH(36)
  ) u_error_scale (
    .clk, .active(stage_valid[T_ESCALE +: ES_LATENCY]), .a(error_scale_a), .b(error_scale_b), .result(e_part)
  );

  logic signed [17:0] e_full [8];
  logic signed [15:0] e_sat [8];
  logic signed [15:0] e_q [8];        // antenna a at 2a (re) and 2a + 1 (im)

  for (genvar k = 0; k < 8; k++) begin : g_error_sum
    logic signed [15:0] r_part;

    assign r_part = r_flat_e[16 * k +: 16];
    assign e_full[k] = 18'(r_part) - 18'(e_part[k] >>> 15);

    rls_sat #(.IN_WIDTH(18), .OUT_WIDTH(16)) u_sat (.value(e_full[k]), .result(e_sat[k]));
  end

  always_ff @(posedge clk) begin
    if (stage_valid[T_ESUM]) begin
      e_q <= e_sat;
    end
  end

  // METRIC
  logic signed [15:0] err_a [4][2];
  logic signed [15:0] err_b [4][2];
  logic signed [32:0] err_part [4];
  logic [34:0]        power;
  logic [32:0]        metric_sum;
  logic [31:0]        metric_next;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      err_a[a] = '{e_q[2 * a], e_q[2 * a + 1]};
      err_b[a] = '{e_q[2 * a], e_q[2 * a + 1]};
    end
  end

  rls_dot_fold #(
    .OPS(4), .UNITS(ERR_UNITS), .TERMS(2), .A_WIDTH(16), .B_WIDTH(16), .RESULT_WIDTH(33)
  ) u_power (
    .clk, .active(stage_valid[T_ERR +: ERR_LATENCY]), .a(err_a), .b(err_b), .result(err_part)
  );

  // The sum of squares is never negative and below 2**34, so err needs no clamp.
  assign power = 35'(err_part[0]) + 35'(err_part[1]) + 35'(err_part[2]) + 35'(err_part[3]);
  assign metric_sum = {1'b0, metric_err} + 33'(power >> 8);

  always_ff @(posedge clk) begin
    if (stage_valid[T_MSUM]) begin
      if (info[T_MSUM][3]) begin
        metric_next <= metric_err;
      end else begin
        metric_next <= metric_sum[32] ? 32'hFFFF_FFFF : metric_sum[31:0];
      end
    end
  end

  logic [31:0] metric_out;

  rls_carry #(.WIDTH(32), .II(II), .SOURCE(T_MSUM + 1), .FIRST(T_OUT), .LAST(T_OUT), .STAGES(STAGES))
    u_metric_out (.clk, .stage_valid, .d(metric_next), .q(metric_out));

  // CHANNEL UPDATE
  // Op 2(2a + l) + part: re or im of e[a] conj(k[l]).
  logic [127:0]       e_flat;
  logic [127:0]       e_carry;
  logic signed [15:0] e_late [8];
  logic signed [15:0] channel_a [16][2];
  logic signed [17:0] channel_b [16][2];
  logic signed [23:0] channel_part [16];   // (e conj(k)) >>> 11

  assign e_flat = {e_q[7], e_q[6], e_q[5], e_q[4], e_q[3], e_q[2], e_q[1], e_q[0]};

  rls_carry #(.WIDTH(128), .II(II), .SOURCE(T_ESUM + 1), .FIRST(T_H), .LAST(T_H + H_CYCLES - 1), .STAGES(STAGES))
    u_e_late (.clk, .stage_valid, .d(e_flat), .q(e_carry));

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      e_late[k] = e_carry[16 * k +: 16];
    end
    for (int a = 0; a < 4; a++) begin
      for (int l = 0; l < 2; l++) begin
        channel_a[2 * (2 * a + l)][0] = e_late[2 * a];
        channel_b[2 * (2 * a + l)][0] = gain_h[2 * l];
        channel_a[2 * (2 * a + l)][1] = e_late[2 * a + 1];
        channel_b[2 * (2 * a + l)][1] = gain_h[2 * l + 1];
        channel_a[2 * (2 * a + l) + 1][0] = e_late[2 * a + 1];
        channel_b[2 * (2 * a + l) + 1][0] = gain_h[2 * l];
        channel_a[2 * (2 * a + l) + 1][1] = e_late[2 * a];
        channel_b[2 * (2 * a + l) + 1][1] = gain_h[2 * l + 1];
      end
    end
  end

  rls_dot_fold #(
    .OPS(16), .UNITS(H_UNITS), .TERMS(2), .A_WIDTH(16), .B_WIDTH(18), .RESULT_WIDTH(35), .SHIFT(11),
    .NEGATE(32'h8888_8888)
  ) u_channel (
    .clk, .active(stage_valid[T_H +: H_LATENCY]), .a(channel_a), .b(channel_b), .result(channel_part)
  );

  logic signed [15:0] h_new [16];     // 16-bit field n of the H words

  for (genvar k = 0; k < 16; k++) begin : g_channel_sum
    logic signed [15:0] h_old;
    logic signed [24:0] h_full;

    assign h_old = h_flat_out[16 * k +: 16];
    assign h_full = 25'(h_old) + 25'(channel_part[k]);

    rls_sat #(.IN_WIDTH(25), .OUT_WIDTH(16)) u_sat (.value(h_full), .result(h_new[k]));
  end

  // P UPDATE
  // t = p - (k . u) >>> 14, with u cut at bit 12 into a signed high part and
  // an unsigned low part, so every product is 18 x 13.
  logic signed [17:0] t_a [8][2];
  logic signed [12:0] t_b [8][2];
  logic signed [31:0] t_part [8];
  logic signed [12:0] u_high [4];
  logic signed [12:0] u_low [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      u_high[k] = 13'(u_late[k] >>> 12);
      u_low[k] = {1'b0, u_late[k][11:0]};
    end
    // t00: k0 . u0, t11: k1 . u1, t01: k0 conj(u1)
    t_a[0] = '{gain_t[0], gain_t[1]};
    t_b[0] = '{u_high[0], u_high[1]};
    t_a[1] = '{gain_t[2], gain_t[3]};
    t_b[1] = '{u_high[2], u_high[3]};
    t_a[2] = '{gain_t[0], gain_t[1]};
    t_b[2] = '{u_high[2], u_high[3]};
    t_a[3] = '{gain_t[1], gain_t[0]};
    t_b[3] = '{u_high[2], u_high[3]};
    t_a[4] = '{gain_t[0], gain_t[1]};
    t_b[4] = '{u_low[0], u_low[1]};
    t_a[5] = '{gain_t[2], gain_t[3]};
    t_b[5] = '{u_low[2], u_low[3]};
    t_a[6] = '{gain_t[0], gain_t[1]};
    t_b[6] = '{u_low[2], u_low[3]};
    t_a[7] = '{gain_t[1], gain_t[0]};
    t_b[7] = '{u_low[2], u_low[3]};
  end

  rls_dot_fold #(
    .OPS(8), .UNITS(T_UNITS), .TERMS(2), .A_WIDTH(18), .B_WIDTH(13), .RESULT_WIDTH(32),
    .NEGATE(16'h8080)
  ) u_p_gain (
    .clk, .active(stage_valid[T_T +: T_LATENCY]), .a(t_a), .b(t_b), .result(t_part)
  );

  logic signed [23:0] p_old [4];      // p00, p11, p01 re, p01 im
  logic signed [29:0] t_full [4];
  logic signed [29:0] t_q [4];

  for (genvar k = 0; k < 4; k++) begin : g_p_sub
    logic signed [31:0] dot;

    assign p_old[k] = p_flat_out[24 * k +: 24];
    assign dot = t_part[k] + (t_part[4 + k] >>> 12);
    assign t_full[k] = 30'(p_old[k]) - 30'(dot >>> 2);
  end

  always_ff @(posedge clk) begin
    if (stage_valid[T_TSUB]) begin
      t_q <= t_full;
    end
  end

  // (t * lambda_inv) >>> 15 as four partial products. t is cut at bit 15
  // (high part signed) and lambda_inv at bit 8. The low part of t gives a
  // product that is never negative, so its shift can be taken on its own.
  logic [15:0]        lambda_inv_p;
  logic signed [8:0]  scale_high;
  logic signed [8:0]  scale_low;
  logic signed [23:0] p_new [4];

  rls_carry #(.WIDTH(16), .II(II), .SOURCE(1), .FIRST(T_P), .LAST(T_P), .STAGES(STAGES))
    u_lambda_inv (.clk, .stage_valid, .d(lambda_inv_q), .q(lambda_inv_p));

  assign scale_high = {1'b0, lambda_inv_p[15:8]};
  assign scale_low = {1'b0, lambda_inv_p[7:0]};

  for (genvar k = 0; k < 4; k++) begin : g_p_scale
    logic signed [14:0] t_high;
    logic signed [15:0] t_low;
    logic signed [23:0] high_high;
    logic signed [23:0] high_low;
    logic signed [23:0] low_high;
    logic signed [23:0] low_low;
    logic signed [23:0] high_high_q;
    logic signed [23:0] high_low_q;
    logic [22:0]        low_high_q;
    logic [14:0]        low_low_q;
    logic [23:0]        low_sum;
    logic signed [33:0] p_full;

    assign t_high = t_q[k][29:15];
    assign t_low = {1'b0, t_q[k][14:0]};
    assign high_high = t_high * scale_high;
    assign high_low = t_high * scale_low;
    assign low_high = t_low * scale_high;
    assign low_low = t_low * scale_low;

    // Both low products are below 2**23, and the low eight bits of
    // low_low never reach the result.
    always_ff @(posedge clk) begin
      if (stage_valid[T_P]) begin
        high_high_q <= high_high;
        high_low_q <= high_low;
        low_high_q <= low_high[22:0];
        low_low_q <= low_low[22:8];
      end
    end

    assign low_sum = {1'b0, low_high_q} + {9'd0, low_low_q};
    assign p_full = (34'(high_high_q) <<< 8) + 34'(high_low_q) + 34'(low_sum >> 7);

    rls_sat #(.IN_WIDTH(34), .OUT_WIDTH(24)) u_sat (.value(p_full), .result(p_new[k]));
  end

  // OUTPUT
  // Rank 1 keeps H[a][1], p11 and p01; a voided tone keeps everything.
  logic [351:0] state_next;
  logic         out_void;
  logic         out_rank2;

  assign out_void = info[T_OUT][3];
  assign out_rank2 = info[T_OUT][2];

  always_comb begin
    state_next = {p_flat_out, h_flat_out};
    if (!out_void) begin
      for (int a = 0; a < 4; a++) begin
        for (int l = 0; l < 2; l++) begin
          if (l == 0 || out_rank2) begin
            state_next[32 * (2 * a + l) +: 16] = h_new[2 * (2 * a + l)];
            state_next[32 * (2 * a + l) + 16 +: 16] = h_new[2 * (2 * a + l) + 1];
          end
        end
      end
      state_next[256 +: 24] = p_new[0];
      if (out_rank2) begin
        state_next[280 +: 24] = p_new[1];
        state_next[304 +: 24] = p_new[2];
        state_next[328 +: 24] = p_new[3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[T_OUT]) begin
      out_state <= state_next;
      out_metric <= metric_out;
      out_hyp <= info[T_OUT][2:0];
    end
  end

  assign out_valid = stage_valid[LATENCY];

  // CHECKS
  // Updates must be at least II cycles apart, and the fixed latency must
  // leave room for the write-back before the same hypothesis returns.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && (|stage_valid[II-1:1])));
      assert (LATENCY <= LATENCY_BOUND);
      assert (T_PCQ >= 1);
      assert (E_CYCLES <= II && H_CYCLES <= II && GRAM_CYCLES <= II && Z_CYCLES <= II && T_CYCLES <= II);
      assert (T_XE + XE_LATENCY - 2 <= Q1_READY + II - 1);
      assert (K_LATENCY - 2 <= II - 1);
      assert (T_CYCLES <= K_SPAN);
      assert (T_E > II && T_PCQ > II);
      assert (E_CYCLES + ES_CYCLES <= II + 1);
    end
  end

endmodule
